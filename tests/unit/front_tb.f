models/ICGx1_ASAP7_75t_R.sv
models/fakeram7_128x64.sv
models/fakeram_256x64.sv
models/fakeram_32x46.sv
rtl/common/ire_clock_gate.sv
rtl/common/ire_sram_128x64.sv
rtl/common/ire_sram_256x64.sv
rtl/common/ire_sram_32x46.sv
rtl/part/ire_front_requantizer.sv
rtl/part/ire_front_sparse_encoder.sv
rtl/part/ire_front_expansion.sv
rtl/part/ire_front_steps.sv
rtl/part/ire_front_bank_writer.sv
rtl/part/ire_front_row_banks.sv
rtl/part/ire_front_prefetch.sv
rtl/part/ire_front_window.sv
rtl/part/ire_front_depthwise.sv
rtl/part/ire_front.sv
tests/unit/front_tb.sv
