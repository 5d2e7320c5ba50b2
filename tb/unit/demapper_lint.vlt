`verilator_config
// The demapper takes only some fields of the burst parameter set
lint_off -rule UNUSEDSIGNAL -file "*/demapper.sv" -match "*tr_params*"
lint_off -rule UNUSEDSIGNAL -file "*/point_builder.sv" -match "*params*"
// The scaled points follow the tracker's burst, so its bank tag is not needed
lint_off -rule UNUSEDSIGNAL -file "*/demapper.sv" -match "*tr_bank*"
