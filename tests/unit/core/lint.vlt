`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*cwb_snoop.v" -match "*snp_req_opcode*"
lint_off -rule UNUSEDSIGNAL -file "*nectarine_cwb.v" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*nectarine_cwb.v" -match "*rec_port*"
lint_off -rule UNUSEDSIGNAL -file "*nectarine_cwb.v" -match "*rec_addr*"
lint_off -rule UNUSEDSIGNAL -file "*cwb_regs.v" -match "*reg_addr*"
lint_off -rule UNUSEDSIGNAL -file "*cwb_regs.v" -match "*reg_wdata*"
