# ASAP7 facts that the stages share

set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_master $::env(TAP_CELL)
set tap_limit 30.0
set tap_distance 25

# Every plain flip-flop has a scan twin with the same clock, data and output pins
set plain_flops {^(ASYNC_)?DFF}
set scan_twins {
  {^DFFHQN(x[0-9])_ASAP7_75t_(.*)$} {SDFH\1_ASAP7_75t_\2}
  {^DFFLQN(x[0-9])_ASAP7_75t_(.*)$} {SDFL\1_ASAP7_75t_\2}
}
set scan_in_pin SI
set scan_enable_pin SE
set scan_out_pin QN
set scan_clock_pin CLK
set scan_data_pin D
set falling_scan_flops {^SDFL}

# Buffers and inverters, for tracing the scan enable's tree
set buffer_cells {^(BUF|HB)}
set inverter_cells {^(INV|CKINV)}

# Lockup latch, open while its clock is low
set lockup_master DLLx1_ASAP7_75t_R
set lockup_pins {CLK D Q}

# Delay cells for hold repair
set hold_cells {*/HB?xp67_ASAP7_75t_*}
