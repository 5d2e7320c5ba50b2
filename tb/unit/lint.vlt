`verilator_config
lint_off -file "*/sg13g2_*"
lint_off -file "*/RM_IHPSG13_*"
lint_off -rule PINCONNECTEMPTY -file "*/sram_tp_512x32.sv" -match "*A_DOUT*"
