// AHB-Lite response checks

module pdec_tb_ahb_checker
  import pdec_tb_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        hclk,
  input logic        hresetn,
  input logic        test_mode,
  input logic        enable,
  input logic        ahb_hsel,
  input logic [7:0]  ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [2:0]  ahb_hsize,
  input logic        ahb_hready,
  input logic        ahb_hreadyout,
  input logic        ahb_hresp,
  input logic [31:0] ahb_hrdata
);

  int errors;
  int accesses;
  int error_responses;
  int forced_errors;

  // resets as the design sees them, synchronized or in test mode straight from the ports
  logic decoder_first;
  logic decoder_second;
  logic decoder_reset;
  logic fabric_first;
  logic fabric_second;
  logic view_first;
  logic view_second;

  // data phase of the design
  bit owned;
  bit transfer;
  bit write;
  logic [2:0] size;
  logic [7:0] address;
  bit must_error;
  bit may_error;
  bit first_error_cycle;
  int waits;

  initial begin
    errors = 0;
    accesses = 0;
    error_responses = 0;
    forced_errors = 0;
    decoder_first = 0;
    decoder_second = 0;
    decoder_reset = 1;
    fabric_first = 0;
    fabric_second = 0;
    view_first = 1;
    view_second = 1;
    owned = 0;
    transfer = 0;
    first_error_cycle = 0;
  end

  function automatic void report_error(string text);
    errors++;
    $display("ERROR: [%0.1f ns] AHB %s", $realtime, text);
  endfunction

  function automatic string access_name();
    return $sformatf("%s of %s (hsize %0d, haddr %02h)", direction_name(write), register_name(address), size,
                     address);
  endfunction

  always @(posedge clk) begin
    decoder_second = decoder_first;
    decoder_first = rst_n;
    decoder_reset = !decoder_second;
  end

  // judge a finished access
  function automatic void finish(bit error_response);
    accesses++;
    if (error_response)
      error_responses++;
    if (must_error)
      forced_errors++;
    if (must_error && !error_response)
      report_error({access_name(), " ended OKAY where ERROR is required"});
    if (!may_error && error_response)
      report_error({access_name(), " ended with ERROR"});
    if (!error_response && address == ADDRESS_ID && waits != 0)
      report_error($sformatf("read of ID took %0d wait states", waits));
  endfunction

  always @(posedge hclk) begin
    bit fabric_reset;
    bit view;
    bit fabric_activity;
    bit decoder_activity;
    bit okay_read;
    fabric_reset = test_mode ? !hresetn : !fabric_second;
    view = view_second;
    fabric_activity = !hresetn || !fabric_first || fabric_reset;
    decoder_activity = !rst_n || !decoder_first || decoder_reset || view_first || view;
    fabric_second = fabric_first;
    fabric_first = hresetn;
    view_second = view_first;
    view_first = test_mode ? !rst_n : decoder_reset;

    if (enable) begin
      okay_read = 0;

      // response of the data phase in flight
      if (owned && transfer) begin
        may_error |= fabric_activity || (decoder_register(address) && decoder_activity);
        if (ahb_hreadyout && ahb_hresp) begin
          if (!first_error_cycle)
            report_error({access_name(), ": ERROR response without its first cycle"});
          finish(1);
          owned = 0;
        end else if (ahb_hreadyout) begin
          if (first_error_cycle)
            report_error({access_name(), ": second cycle of an ERROR response has HRESP low"});
          okay_read = !write;
          finish(0);
          owned = 0;
        end else if (ahb_hresp) begin
          if (first_error_cycle)
            report_error({access_name(), ": first cycle of an ERROR response lasts more than one cycle"});
          first_error_cycle = 1;
        end else begin
          if (first_error_cycle)
            report_error({access_name(), ": wait state after the first cycle of an ERROR response"});
          waits++;
        end
        if (owned) begin
          must_error |= fabric_reset || (decoder_register(address) && view);
          may_error |= must_error;
        end
      end else begin
        if (ahb_hresp || !ahb_hreadyout)
          report_error($sformatf("HREADYOUT %b HRESP %b outside an access of the design", ahb_hreadyout,
                                 ahb_hresp));
        owned = 0;
      end

      // read data only in the last cycle of an OKAY read
      if (ahb_hrdata != 0 && !okay_read)
        report_error($sformatf("HRDATA %h outside the last cycle of an OKAY read", ahb_hrdata));

      // sample the address phase
      if (ahb_hready) begin
        owned = ahb_hsel;
        transfer = ahb_htrans[1];
        write = ahb_hwrite;
        size = ahb_hsize;
        address = ahb_haddr;
        waits = 0;
        first_error_cycle = 0;
        must_error = static_error(write, size, address) || fabric_reset || (decoder_register(address) && view);
        may_error = must_error || fabric_activity || (decoder_register(address) && decoder_activity);
      end
    end
  end

endmodule
