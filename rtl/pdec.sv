// Polar decoder top

module pdec #(
  parameter  int LANES = 32,
  localparam int SCAN_CHAINS = 20
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic [127:0]           s_axis_tdata,
  input  logic                   s_axis_tlast,

  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic [63:0]            m_axis_tdata,
  output logic                   m_axis_tlast,

  input  logic                   ahb_hsel,
  input  logic [7:0]             ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic         rst;
  logic         fabric_rst;

  logic         chan_write_enable;
  logic [6:0]   chan_write_addr;
  logic [63:0]  chan_write_data;
  logic [63:0]  chan_write_mask;
  logic         chan_read_enable;
  logic [6:0]   chan_read_addr;
  logic [63:0]  chan_read_data;

  logic         cand_valid;
  logic         cand_error;
  logic         cand_half;
  logic [3:0]   cand_n;
  logic [7:0]   cand_k;
  logic [15:0]  cand_rnti;
  logic [15:0]  cand_tag;
  logic [1:0]   cand_ladder;
  logic         core_ready;
  logic         cand_take;

  logic         res_valid;
  logic         res_ready;
  logic [15:0]  res_tag;
  logic [7:0]   res_a;
  logic         res_pass;
  logic         res_error;
  logic [1:0]   res_list;
  logic [139:0] res_payload;

  logic [5:0]   count_pulse;
  logic         core_busy;
  logic         ingress_waiting;
  logic         egress_holding;
  logic [1:0]   ladder;

  logic         request;
  logic [2:0]   request_index;
  logic         request_write;
  logic [1:0]   request_data;
  logic         acknowledge;
  logic [31:0]  acknowledge_data;

  // Synchronize resets
  pdec_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  pdec_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .rst_n     (hresetn),
    .test_mode (test_mode),
    .rst       (fabric_rst)
  );

  // Ingress and channel buffer
  pdec_ingress u_ingress (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tlast      (s_axis_tlast),
    .ladder            (ladder),
    .waiting           (ingress_waiting),
    .chan_write_enable (chan_write_enable),
    .chan_write_addr   (chan_write_addr),
    .chan_write_data   (chan_write_data),
    .chan_write_mask   (chan_write_mask),
    .cand_valid        (cand_valid),
    .cand_error        (cand_error),
    .cand_half         (cand_half),
    .cand_n            (cand_n),
    .cand_k            (cand_k),
    .cand_rnti         (cand_rnti),
    .cand_tag          (cand_tag),
    .cand_ladder       (cand_ladder),
    .core_ready        (core_ready),
    .cand_take         (cand_take)
  );

  pdec_chan_ram u_chan_ram (
    .clk          (clk),
    .read_enable  (chan_read_enable),
    .read_addr    (chan_read_addr),
    .read_data    (chan_read_data),
    .write_enable (chan_write_enable),
    .write_addr   (chan_write_addr),
    .write_data   (chan_write_data),
    .write_mask   (chan_write_mask)
  );

  // Decoder core
  pdec_core #(.LANES(LANES)) u_core (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cand_valid       (cand_valid),
    .cand_error       (cand_error),
    .cand_half        (cand_half),
    .cand_n           (cand_n),
    .cand_k           (cand_k),
    .cand_rnti        (cand_rnti),
    .cand_tag         (cand_tag),
    .cand_ladder      (cand_ladder),
    .core_ready       (core_ready),
    .cand_take        (cand_take),
    .chan_read_enable (chan_read_enable),
    .chan_read_addr   (chan_read_addr),
    .chan_read_data   (chan_read_data),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_tag          (res_tag),
    .res_a            (res_a),
    .res_pass         (res_pass),
    .res_error        (res_error),
    .res_list         (res_list),
    .res_payload      (res_payload),
    .count_pulse      (count_pulse),
    .core_busy        (core_busy)
  );

  // Egress
  pdec_egress u_egress (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_tag       (res_tag),
    .res_a         (res_a),
    .res_pass      (res_pass),
    .res_error     (res_error),
    .res_list      (res_list),
    .res_payload   (res_payload),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .holding       (egress_holding)
  );

  // Registers in both domains
  pdec_regs u_regs (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .fabric_rst       (fabric_rst),
    .request          (request),
    .request_index    (request_index),
    .request_write    (request_write),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data),
    .count_pulse      (count_pulse),
    .status           ({egress_holding, ingress_waiting, core_busy}),
    .ladder           (ladder)
  );

  pdec_fabric u_fabric (
    .hclk             (hclk),
    .rst              (fabric_rst),
    .decoder_rst      (rst),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .request          (request),
    .request_index    (request_index),
    .request_write    (request_write),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
