# Kirk-PDEC functional mode

# Decoder clock
create_clock -name clk -period 1000 [get_ports clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]

# Test controls
# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports test_mode]

# Environment and crossings
source constraints/pdec_common.sdc

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set decoder [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Ingress
set ingress_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}]
set_input_delay -max 400 {*}$decoder $ingress_inputs
set_input_delay -min 0 {*}$decoder $ingress_inputs
set_output_delay -max 400 {*}$decoder [get_ports s_axis_tready]
set_output_delay -min 0 {*}$decoder [get_ports s_axis_tready]

# Egress
set_input_delay -max 450 {*}$decoder [get_ports m_axis_tready]
set_input_delay -min 0 {*}$decoder [get_ports m_axis_tready]
set egress_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay -max 450 {*}$decoder $egress_outputs
set_output_delay -min 0 {*}$decoder $egress_outputs

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay -max 1250 {*}$fabric $ahb_inputs
set_input_delay -min 0 {*}$fabric $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay -max 1250 {*}$fabric $ahb_outputs
set_output_delay -min 0 {*}$fabric $ahb_outputs

# Scan chains
# Chain 0 holds the fabric flops and the other chains the decoder flops.
set_input_delay -max 500 {*}$fabric [get_ports {scan_in[0]}]
set_input_delay -min 0 {*}$fabric [get_ports {scan_in[0]}]
set_output_delay -max 500 {*}$fabric [get_ports {scan_out[0]}]
set_output_delay -min 0 {*}$fabric [get_ports {scan_out[0]}]
set chains [llength [get_ports {scan_in[*]}]]
for {set chain 1} {$chain < $chains} {incr chain} {
  set_input_delay -max 500 {*}$decoder [get_ports "scan_in\[$chain\]"]
  set_input_delay -min 0 {*}$decoder [get_ports "scan_in\[$chain\]"]
  set_output_delay -max 500 {*}$decoder [get_ports "scan_out\[$chain\]"]
  set_output_delay -min 0 {*}$decoder [get_ports "scan_out\[$chain\]"]
}

# Decoder reset
# rst_n is asynchronous and reaches only its reset synchronizer here, so it is bounded instead of budgeted.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
# Hold is not checked on the asynchronous reset input.
set_false_path -hold -from [get_ports rst_n]

# Fabric reset
# hresetn is asynchronous and reaches only its reset synchronizer here, so it is bounded instead of budgeted.
set_max_delay 500 -ignore_clock_latency -from [get_ports hresetn]
# Hold is not checked on the asynchronous reset input.
set_false_path -hold -from [get_ports hresetn]
