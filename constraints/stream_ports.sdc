set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_aresetn}]
set receiver [at_mean_arrival $stream_clock]
set_output_delay {*}$receiver -max 1300 $stream_outputs
set_output_delay {*}$receiver -min 0 $stream_outputs

# the formatter registers m_axis_tready on m_axis_aclk at its own pin and
# takes the same 1.3 ns for it as it takes for the stream outputs
set_input_delay {*}$receiver -max 1300 [get_ports m_axis_tready]
set_input_delay {*}$receiver -min 0 [get_ports m_axis_tready]

# In func the clock port carries no data, and its zero delay only keeps it
# among the constrained outputs for check_setup. In shift it is the output
# of a scan flop and takes the stream's budget.
if {$stream_clock eq $stream_source} {
  set_output_delay {*}$receiver -max 1300 [get_ports m_axis_aclk]
  set_output_delay {*}$receiver -min 0 [get_ports m_axis_aclk]
} else {
  set_output_delay -clock $stream_source 0 [get_ports m_axis_aclk]
}
