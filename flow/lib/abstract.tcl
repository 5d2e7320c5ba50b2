# ---------------------------------------------------------------------------
# abstract.tcl : LEF abstract and supply netlist of the routed block
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] view_files.tcl]

read_db $::env(STAGE_INPUT)

# Each layer that the block uses is closed over the whole die, so the chip
# routes over it on TopMetal2 alone.
write_abstract_lef -bloat_occupied_layers $stage_dir/abstract.lef
finish_view $stage_dir/abstract.lef $::env(LEF_OUT) "#" ""

write_verilog -include_pwr_gnd $stage_dir/${top}_supplies.v
