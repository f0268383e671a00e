set_thread_count $::env(ECO_THREADS)
read_liberty {*}$::env(ECO_SPARE_LIBS)
set_dont_use {*}
unset_dont_use $::env(ECO_SPARE_CELLS)
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}
read_rtl -top eco_patch $::env(ECO_SPARE_IN)
synthesize -goal area
write_verilog -noattr $::env(ECO_SPARE_OUT)
report_cell_usage
