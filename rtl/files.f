rtl/btb_pkg.sv
rtl/btb_clock_gate.sv
rtl/btb_sync.sv
rtl/btb_reset_sync.sv
rtl/btb_ring_node.sv
rtl/btb_config_sync.sv
rtl/btb_control.sv
rtl/btb_walker.sv
rtl/btb_l0.sv
rtl/btb_wb_forward.sv
rtl/btb_wb_row_check.sv
rtl/btb_wb_row_builder.sv
rtl/btb_wb_read_pick.sv
rtl/btb_write_buffer.sv
rtl/btb_request_queue.sv
rtl/btb_conflict_unit.sv
rtl/btb_bank_sram.sv
rtl/btb_bank_group.sv
rtl/btb_crossbar.sv
rtl/btb_compare.sv
rtl/btb_response.sv
rtl/carmine_btb.sv
