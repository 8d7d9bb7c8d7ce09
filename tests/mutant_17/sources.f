itasca_seq_clock_gate.sv
itasca_seq_clock_mux.sv
itasca_seq_clock_root.sv
itasca_seq_reset_sync.sv
itasca_seq_sync.sv
itasca_seq_reset_ctrl.sv
itasca_seq_slot_counter.sv
itasca_seq_beat_phase.sv
itasca_seq_sram_256x128.sv
itasca_seq_window.sv
itasca_seq_prefetch_bank.sv
itasca_seq_head.sv
mutant_17_cells.sv
mutant_17_harness.sv
