# whole-design synthesis for the LFE5U-85F
yosys -import
set sources $::env(ILISH_RTL)
set cells [file join [exec yosys-config --datdir] lattice cells_bb_ecp5.v]

# the ECP5 primitives come in as black boxes from Yosys's own cell list
read_slang --top ilish_top -v $cells --empty-blackboxes {*}$sources
hierarchy -check -top ilish_top

# A register copy kept apart in the RTL carries keep on its wire only, which
# opt_merge ignores, so the flops that drive such wires get it too.
yosys proc
setattr -set keep 1 w:* a:keep %i {%ci1:+$dff,$adff,$dffe,$adffe,$sdff,$sdffe,$sdffce,$aldff[Q]} w:* %d
tee -o build/synth/kept.txt select -count a:keep c:* %i
synth_ecp5 -top ilish_top -nowidelut -json build/synth/ilish_top.json
tee -o build/synth/utilization.txt stat
