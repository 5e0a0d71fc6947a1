// AHB-Lite master and neighbour slave

module pdec_tb_ahb_master
  import pdec_tb_pkg::*;
(
  input  logic        hclk,
  output logic        ahb_hsel,
  output logic [7:0]  ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  localparam int WAIT_LIMIT = 200;

  transfer_t requests[$];
  transfer_t results[int];
  transfer_t address_phase;
  transfer_t data_phase;
  bit address_busy;
  bit data_busy;
  int next_id;
  int completed;
  int errors;
  bit stuck;
  int neighbour_waits;
  logic dut_owns_data;
  logic neighbour_ready;

  initial begin
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 0;
    ahb_hsize = SIZE_WORD;
    ahb_hwdata = '0;
    address_busy = 0;
    data_busy = 0;
    next_id = 0;
    completed = 0;
    errors = 0;
    stuck = 0;
    neighbour_waits = 0;
    dut_owns_data = 0;
    neighbour_ready = 1;
  end

  // The bus HREADY comes from whichever slave owns the data phase.
  assign ahb_hready = dut_owns_data ? ahb_hreadyout : neighbour_ready;

  always @(posedge hclk) begin

    // finish or stretch the data phase
    if (data_busy) begin
      if (ahb_hready) begin
        data_phase.error = data_phase.to_dut && ahb_hresp;
        data_phase.read_data = data_phase.to_dut ? ahb_hrdata : '0;
        data_phase.end_time = $realtime;
        results[data_phase.id] = data_phase;
        completed++;
        data_busy = 0;
      end else begin
        data_phase.waits++;
        if (data_phase.waits == WAIT_LIMIT) begin
          errors++;
          stuck = 1;
          $display("ERROR: [%0.1f ns] AHB %s of %s still waiting after %0d cycles", $realtime,
                   direction_name(data_phase.write), register_name(data_phase.address), WAIT_LIMIT);
        end
      end
    end

    // move the address phase on
    if (ahb_hready) begin
      if (address_busy) begin
        data_phase = address_phase;
        data_phase.start_time = $realtime;
        data_phase.waits = 0;
        data_busy = 1;
        address_busy = 0;
        neighbour_waits = data_phase.to_dut ? 0 : data_phase.other_waits;
      end
      if (requests.size() > 0 && requests[0].not_before <= $realtime) begin
        address_phase = requests.pop_front();
        address_busy = 1;
      end
    end

    // drive the bus
    ahb_hsel <= address_busy && address_phase.to_dut;
    ahb_htrans <= address_busy ? address_phase.trans : TRANS_IDLE;
    ahb_haddr <= address_busy ? address_phase.address : '0;
    ahb_hwrite <= address_busy && address_phase.write;
    ahb_hsize <= address_busy ? address_phase.size : SIZE_WORD;
    ahb_hwdata <= data_busy && data_phase.write ? data_phase.write_data : '0;
    dut_owns_data <= data_busy && data_phase.to_dut;
    neighbour_ready <= !(data_busy && !data_phase.to_dut) || neighbour_waits == 0;
    if (data_busy && !data_phase.to_dut && neighbour_waits > 0)
      neighbour_waits--;
  end

  // queue a transfer
  function automatic int submit(transfer_t transfer);
    transfer.id = next_id;
    next_id++;
    requests.push_back(transfer);
    return transfer.id;
  endfunction

  task automatic wait_done(int id, output transfer_t transfer);
    while (!results.exists(id))
      @(posedge hclk);
    transfer = results[id];
    results.delete(id);
  endtask

  function automatic bit bus_idle();
    return requests.size() == 0 && !address_busy && !data_busy;
  endfunction

  function automatic transfer_t make(bit to_dut, logic [1:0] trans, bit write, logic [2:0] size, logic [7:0] address,
                                     logic [31:0] write_data);
    transfer_t transfer;
    transfer.to_dut = to_dut;
    transfer.trans = trans;
    transfer.write = write;
    transfer.size = size;
    transfer.address = address;
    transfer.write_data = write_data;
    transfer.other_waits = 0;
    transfer.not_before = 0;
    transfer.id = -1;
    transfer.error = 0;
    transfer.read_data = '0;
    transfer.waits = 0;
    transfer.start_time = 0;
    transfer.end_time = 0;
    return transfer;
  endfunction

endmodule
