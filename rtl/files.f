rtl/rxeq_sync.sv
rtl/rxeq_plain_sync.sv
rtl/rxeq_reset_sync.sv
rtl/rxeq_clock_gate.sv
rtl/rxeq_sram_512x32.sv
rtl/rxeq_sram_256x32.sv
rtl/rxeq_sine_rom.sv
rtl/rxeq_train_rom.sv
rtl/rxeq_regs.sv
rtl/rxeq_smp_if.sv
rtl/rxeq_dec_if.sv
rtl/rxeq_exponent.sv
rtl/rxeq_timing.sv
rtl/rxeq_carrier.sv
rtl/rxeq_dfe.sv
rtl/rxeq_tx_if.sv
rtl/rxeq_lane.sv
rtl/rxeq_seq.sv
rtl/rxeq.sv
