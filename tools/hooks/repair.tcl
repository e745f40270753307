# Every port keeps a buffer of its own through all later repairs, as sign-off asks of a block
set_opt_config -keep_port_buffers 1

# A level whose settings turn noise repair off gets no buffers against crosstalk, which no limit
# asks for. On the top's nets into and over the banks they came to about 15,000.
if {[info exists ::noise_repair] && !$::noise_repair} {
  set_signoff_parts -noise_cures 0
}
