[tasks]
proof
bad
push
proof_bit
bad_bit
proof_top_bit
proof_byte

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -formal mutant_17_clock.v
proof: read_slang -j 1 --top mutant_17_harness -G ODD_TERM=1 -G PUSH_ONLY=0 -G BITS=128 -f sources.f
bad: read_slang -j 1 --top mutant_17_harness -G ODD_TERM=0 -G PUSH_ONLY=0 -G BITS=128 -f sources.f
push: read_slang -j 1 --top mutant_17_harness -G ODD_TERM=1 -G PUSH_ONLY=1 -G BITS=128 -f sources.f
proof_bit: read_slang -j 1 --top mutant_17_harness -G ODD_TERM=1 -G PUSH_ONLY=0 -G BITS=1 -f sources.f
proof_top_bit: read_slang -j 1 --top mutant_17_harness -G ODD_TERM=1 -G PUSH_ONLY=0 -G BITS=1 -G LOW=127 -f sources.f
proof_byte: read_slang -j 1 --top mutant_17_harness -G ODD_TERM=1 -G PUSH_ONLY=0 -G BITS=8 -G LOW=40 -f sources.f
bad_bit: read_slang -j 1 --top mutant_17_harness -G ODD_TERM=0 -G PUSH_ONLY=0 -G BITS=1 -f sources.f
prep -top mutant_17_harness

[files]
mutant_17_clock.v
mutant_17_cells.sv
mutant_17_harness.sv
sources.f
../../rtl/itasca_seq_clock_gate.sv
../../rtl/itasca_seq_clock_mux.sv
../../rtl/itasca_seq_clock_root.sv
../../rtl/itasca_seq_reset_sync.sv
../../rtl/itasca_seq_sync.sv
../../rtl/itasca_seq_reset_ctrl.sv
../../rtl/itasca_seq_slot_counter.sv
../../rtl/itasca_seq_beat_phase.sv
../../rtl/itasca_seq_sram_256x128.sv
../../rtl/itasca_seq_window.sv
../../rtl/itasca_seq_prefetch_bank.sv
../../rtl/itasca_seq_head.sv
