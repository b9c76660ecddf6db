# sqm_top, flow constraints: FAST mode with scan_en free (times in ps, loads in fF)
source $::env(PROJECT_ROOT)/constraints/sqm_top/fast.sdc

# Scan enable
# Left free so that every scan-in pin is timed from its chain neighbour and gets hold repair.
# The sign-off modes hold it by case analysis, so it needs no input delay of its own.
unset_case_analysis [get_ports scan_en]

# FIFO writes
# With both corners in one session, the forwarded write clocks' latency mixes them, which shows
# hold misses at FF on the FIFO macros' write pins that a session with one corner does not
# (570 ps on the first clock-tree run). The partition's own budget holds these pins, and the
# sign-off modes time them, so the flow leaves their hold alone.
set fifo_macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set fifo_write_pins [get_pins -of_objects $fifo_macros -filter "name =~ w*_in*"]
set_false_path -hold -to $fifo_write_pins
