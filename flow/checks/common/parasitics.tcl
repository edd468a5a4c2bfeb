# Sign-off parasitics

# Read the sign-off run's parasitics where SIGNOFF_PARASITICS names its folder
# The sign-off slack comes from its own extraction, which differs from the router's by a few ps.
proc read_signoff_parasitics {} {
  set folder [env_or SIGNOFF_PARASITICS ""]
  if {$folder eq ""} {
    return
  }
  foreach {corner kit_corner} {slow SS fast FF} {
    read_spef -corner $corner $folder/$kit_corner.spef
  }
  puts "timing with the sign-off parasitics in $folder"
}
