# Kirk-PDEC scan shift mode

# Decoder clock
create_clock -name clk -period 10000 [get_ports clk]

# Fabric clock
create_clock -name hclk -period 10000 [get_ports hclk]

# Test controls
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the tester drives both resets directly.
set_case_analysis 1 [get_ports test_mode]

# Environment and crossings
source constraints/pdec_common.sdc

# Crossings at the shift period
# Both clocks run at the 10 ns shift period here, so a crossing is bounded to one shift period instead of the
# functional decoder period that the shared constraints give. With test_mode at 1 the reset inputs reach the
# other domain's reset synchronizer through the bypass, behind a 3 ns input budget.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set decoder [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Decoder ports
set decoder_inputs [get_ports {rst_n s_axis_tvalid s_axis_tdata[*] s_axis_tlast m_axis_tready}]
set_input_delay -max 3000 {*}$decoder $decoder_inputs
set_input_delay -min 0 {*}$decoder $decoder_inputs
set decoder_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay -max 3000 {*}$decoder $decoder_outputs
set_output_delay -min 0 {*}$decoder $decoder_outputs

# Fabric ports
set fabric_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay -max 3000 {*}$fabric $fabric_inputs
set_input_delay -min 0 {*}$fabric $fabric_inputs
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay -max 3000 {*}$fabric $fabric_outputs
set_output_delay -min 0 {*}$fabric $fabric_outputs

# Scan chains
# Chain 0 holds the fabric flops and the other chains the decoder flops.
set_input_delay -max 3000 {*}$fabric [get_ports {scan_in[0]}]
set_input_delay -min 0 {*}$fabric [get_ports {scan_in[0]}]
set_output_delay -max 3000 {*}$fabric [get_ports {scan_out[0]}]
set_output_delay -min 0 {*}$fabric [get_ports {scan_out[0]}]
set chains [llength [get_ports {scan_in[*]}]]
for {set chain 1} {$chain < $chains} {incr chain} {
  set_input_delay -max 3000 {*}$decoder [get_ports "scan_in\[$chain\]"]
  set_input_delay -min 0 {*}$decoder [get_ports "scan_in\[$chain\]"]
  set_output_delay -max 3000 {*}$decoder [get_ports "scan_out\[$chain\]"]
  set_output_delay -min 0 {*}$decoder [get_ports "scan_out\[$chain\]"]
}
