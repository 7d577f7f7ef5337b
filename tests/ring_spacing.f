rtl/lcr_pkg.sv
rtl/lcr_clock_gate.sv
rtl/lcr_crossbar.sv
rtl/lcr_intake.sv
rtl/lcr_pool.sv
rtl/lcr_pool_bank.sv
rtl/lcr_prefix.sv
rtl/lcr_queue.sv
rtl/lcr_queue_bank.sv
rtl/lcr_refill_merge.sv
rtl/lcr_reset_ctrl.sv
rtl/lcr_reset_sync.sv
rtl/lcr_retire.sv
rtl/lcr_ring_station.sv
rtl/lcr_skid_buffer.sv
rtl/lcr_slice.sv
rtl/lcr_slice_regs.sv
rtl/lcr_spine.sv
rtl/lcr_sync.sv
rtl/lcr_top.sv
rtl/macros/fakeregfile_128x64.sv
rtl/macros/fakeregfile_64x64.sv
tb/cells/asap7_cell_models.sv
model/lcr_model.sv
tb/lcr_bench_pkg.sv
tests/ring_spacing_tb.sv
