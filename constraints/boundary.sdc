# every neighbour drives its pins from an x4 buffer and sees about 20 um of
# M4 and one buffer input beyond each of ours

# sample bus and clock from the sampler's deserializer across the notch
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_smp rst_smp_n smp_data[*] smp_valid}]
set_load 5 [get_ports {clk_smp rst_smp_n smp_data[*] smp_valid}]

# stream to the downlink formatter on the top edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports m_axis_tready]
set_load 5 [get_ports {m_axis_aclk m_axis_aresetn m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tready}]

# APB and interrupt to the control processor's bus on the right edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {pclk presetn paddr[*] psel penable pwrite pwdata[*]}]
set_load 5 [get_ports {pclk presetn paddr[*] psel penable pwrite pwdata[*] prdata[*] pready pslverr irq}]

# test controller on the right edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {test_mode scan_en scan_in[*]}]
set_load 5 [get_ports {test_mode scan_en scan_in[*] scan_out[*]}]
