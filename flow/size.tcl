# whole-design synthesis kept at unit boundaries, for the size table
yosys -import
set sources $::env(ILISH_RTL)
set cells [file join [exec yosys-config --datdir] lattice cells_bb_ecp5.v]
set out [expr {[info exists ::env(SIZE_OUT)] ? $::env(SIZE_OUT) : "build/size"}]

read_slang --keep-hierarchy --top ilish_top -v $cells --empty-blackboxes {*}$sources
hierarchy -check -top ilish_top

# Each unit instance stays a module of its own, and everything below a unit is
# flattened into it, so stat counts every unit exactly. The register slices
# between the ports and the shared blocks are kept apart from the top level.
setattr -mod -set keep_hierarchy 1 {client_port$*} {credit_proxy$*} {frame_buffer$*} {scheduler$*} \
  {line_tx$*} {line_rx$*} {egress_buffer$*} {host_regs$*} {link_control$*} {frame_check$*} {clock_reset$*} \
  {skid_buffer$ilish_top.g_client*}
synth_ecp5 -top ilish_top -nowidelut
tee -q -o $out/stat.json stat -json
write_json $out/ilish_top.json
