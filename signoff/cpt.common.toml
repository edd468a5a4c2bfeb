# Odiham-CPT sign-off configuration, the part that both speed grades share
# Each grade's file names its modes, since the SDC takes the core clock's period from the mode's variables.
include = "signoff/cpt.limits.toml"

# SRAMs with the project's own simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# Scan chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# AHB transfer type
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ (10) and SEQ (11) differ from IDLE and BUSY in bit 1 alone, so the slave reads only that bit"

# Lockup latches where a chain passes from clk to hclk
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last core flop's scan data for the first fabric flop of the same chain"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and reaches only the core reset synchronizer, whose register resets the core on a clk edge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in the shift mode test_mode holds the core reset inactive, so rst_n is static"

# Fabric reset into the core
[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_fabric_reset_sync.stage1$*"]
reason = "hresetn is synchronous to hclk, which times it for the fabric, and reaches the core only through the two-flop fabric reset synchronizer"

# Handshake requests and acknowledges
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.command_request$*"]
reason = "command request, hclk to clk, four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.command_acknowledge$*"]
reason = "command acknowledge, clk to hclk, four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.status_request$*"]
reason = "status request, clk to hclk, four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.status_acknowledge$*"]
reason = "status acknowledge, hclk to clk, four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.record_request$*"]
reason = "record request, hclk to clk, four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.record_acknowledge$*"]
reason = "record acknowledge, clk to hclk, four-phase handshake"

# Core reset seen by the fabric
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.reset_register$*"]
reason = "core reset register into the fabric's two-flop synchronizer, for STATUS.CORE_RESET and abandoned handshakes"

# Held payloads
[[crossing]]
scheme = "qualified"
from = ["u_cdc.command_settings*", "u_cdc.command_is_abort*"]
reason = "command payload, held in transfer registers without reset while the request is high; the core loads it after the request's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.record_address*"]
reason = "record index, held while the record request is high; the core takes it after the request's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_payload*"]
reason = "status snapshot, held while the status request or acknowledge is high; the fabric captures it after the request's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.record_payload*"]
reason = "record data, held while the record acknowledge is high; the fabric reads it after the acknowledge's synchronizer"

# Drop-in outline of release 1.1
[[goal]]
figure = "die_width_um"
min = 149.688
max = 149.688

[[goal]]
figure = "die_height_um"
min = 115.56
max = 115.56

# Faults of the record compare
# The sign-off mutation check draws its mutants at random and may draw none on this compare.
[[fault]]
name = "record_compare_serves_count"
build = "sed -i 's/>= status_record_count;/> status_record_count;/' rtl/cpt_regs.sv"
fails = "bench"

[[fault]]
name = "record_compare_inverted"
build = "sed -i 's/>= status_record_count;/< status_record_count;/' rtl/cpt_regs.sv"
fails = "bench"

[[fault]]
name = "record_count_bit0_ignored"
build = "sed -i 's/>= status_record_count;/>= ((status_record_count >> 1) << 1);/' rtl/cpt_regs.sv"
fails = "bench"

# Faults of the FULL interrupt
[[fault]]
name = "full_on_count_bit6"
build = "sed -i '/status_events.5. =/s/7]/6]/g' rtl/cpt_cdc.sv"
fails = "bench"

[[fault]]
name = "full_without_previous_snapshot"
build = "sed -i '/status_events.5. =/s/ & ~base_record_count.7.;/;/' rtl/cpt_cdc.sv"
fails = "bench"

[[fault]]
name = "full_clear_wins_over_set"
build = "sed -i 's/= (irq_status/= ((irq_status/; s/| status_events;/| status_events) \\& ~((irq_clear >> 5) << 5);/' rtl/cpt_regs.sv"
fails = "bench"

[[fault]]
name = "full_irq_without_enable"
build = "sed -i 's/irq_enable_next);/irq_enable_next) | irq_status_next[5];/' rtl/cpt_regs.sv"
fails = "bench"

[[fault]]
name = "full_enable_not_written"
build = "sed -i 's/irq_enable_next = write_data.5:0.;/irq_enable_next = write_data[4:0];/' rtl/cpt_regs.sv"
fails = "bench"

# Faults of the first snapshot of a train
# Without the train parity an overrun that the new train takes before its first snapshot sets no OVERRUN,
# since the count lies below the previous train's.
[[fault]]
name = "overrun_compared_across_arm"
build = "sed -i 's/assign base_overrun_count = new_train ? 8.d0 : /assign base_overrun_count = /' rtl/cpt_cdc.sv"
fails = "bench"

[[fault]]
name = "train_parity_not_sent"
build = "sed -i 's/status_payload <= {train_parity, /status_payload <= {1'\\''b0, /' rtl/cpt_cdc.sv"
fails = "bench"

# Faults of the command crossing
# One more synchronizer flop on the command request moves ARMED one clk edge past the 4 Tc that the
# interface allows after the request rises.
[[fault]]
name = "command_request_third_flop"
build = "sed -i -e 's/\\.q   (command_request_sync)/.q   (command_request_late)/' -e 's/^  logic                      command_request_sync;/&\\n  logic                      command_request_late;/' -e 's/^  \\/\\/ Send the command$/  always_ff @(posedge clk) command_request_sync <= command_request_late;\\n\\n&/' rtl/cpt_cdc.sv"
fails = "bench"
