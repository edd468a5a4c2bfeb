#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

# Take the settings from make
netlist=$NETLIST
lanes=$LANES
threads=$EQUIV_THREADS
lib_dir=$PLATFORM_DIR/lib/NLDM
read -r -a rtl_files <<< "$RTL_FILES"

# Work in the real folder, since the checker refuses a path through a link
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"
echo "equiv: $netlist against the RTL at LANES=$lanes, in the real folder of $EQUIV_DIR"

# List the libraries: every Vt of the slow corner, then the SRAMs
libraries=()
for vt in LVT RVT SLVT; do
    libraries+=(
        "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
        "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
        "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
        "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
        "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
    )
done
for macro in fakeregfile_128x64 fakeram_256x64 fakeram7_128x64; do
    libraries+=("$lib_dir/$macro.lib")
done
lib_options=()
for library in "${libraries[@]}"; do
    lib_options+=(--lib "$library")
done

# Write the reference without the scan outputs
echo "equiv: writing the reference"
gatesyn ref --top cpt "${lib_options[@]}" -G "LANES=$lanes" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl_files[@]}"

# Let an x of the RTL match any value where the reference holds one, as the reference's findings ask
golden_x=free
unknowns=$(grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" || true)
if [ -n "$unknowns" ]; then
    golden_x=dont_care
    echo "equiv: the RTL holds unknown values, so an x of the reference may match any value:"
    echo "$unknowns"
fi

# Copy the netlist without the scan outputs and without the cells that have no function
# Scan inputs that are not stitched yet are tied low in the copy: they are open in a netlist from before stitching, and scan_en holds them out of the function.
echo "equiv: copying the netlist"
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
header, separator, body = text.partition(');')
if not separator:
    sys.exit(f"equiv: no module header in {source}")
header = re.sub(r',\s*scan_out\b', '', header)
header = re.sub(r'\(\s*scan_out\s*,', '(', header)
body, count = re.subn(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;',
                      lambda match: 'wire ' + (match.group(1) or '') + 'scan_out;', body)
if count != 1:
    sys.exit(f"equiv: expected one declaration of scan_out in {source}, found {count}")
body, dropped = re.subn(r'^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);\s*$', '', body, flags=re.M)

def tie_scan_input(match):
    cell = match.group(0)
    if '.SI(' in cell:
        return cell
    tie_scan_input.count += 1
    return re.sub(r'\(\s*\.', "(.SI(1'b0),\n    .", cell, count=1)

tie_scan_input.count = 0
body = re.sub(r'^\s*SDF\w+\s+\S+\s*\([^;]*\);', tie_scan_input, body, flags=re.M)
open(target, 'w').write(header + separator + body)
print(f"equiv: {dropped} tap, fill and decap cells left out")
print(f"equiv: {tie_scan_input.count} unstitched scan inputs tied low")
EOF

# Copy the synthesis stages, which guide the search
if [ -d "$STAGES_DIR" ]; then
    cp -r "$STAGES_DIR" "$work/in/stages"
    hints="hints: ['in/stages']"
else
    hints=""
fi

# Write the job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: cpt"
    echo "verilog_design2_top: cpt"
    printf "liberty_files: ["
    separator=""
    for library in "${libraries[@]}"; do
        printf "%s'%s'" "$separator" "$library"
        separator=", "
    done
    echo "]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [clk, hclk]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, test_mode: 0}"
    [ -n "$hints" ] && echo "$hints"
    echo "threads: $threads"
    echo "budget_wall_s: 1200"
    echo "report_json: equiv.json"
    echo "log_file: equiv.log"
} > "$work/job.yaml"

# Prove; only exit 0 is a pass
echo "equiv: proving"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ $status -eq 0 ]; then
    echo "equiv: EQUIVALENT"
else
    echo "equiv: FAILED with exit $status (1 not equivalent, 2 no answer, 3 to 5 refused or not run)"
fi
exit $status
