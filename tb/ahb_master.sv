`timescale 1ns / 1ps

// AHB-Lite master of the bench, with a transfer queue and its own reset
module ahb_master (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [12:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam int QUEUE = 64;
  localparam int RESULTS = 256;
  localparam int HANG_CYCLES = 4000;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Transfers waiting for the bus
  logic [12:0] queue_addr [QUEUE];
  logic        queue_write [QUEUE];
  logic [2:0]  queue_size [QUEUE];
  logic [1:0]  queue_trans [QUEUE];
  logic [31:0] queue_data [QUEUE];
  int          queue_ticket [QUEUE];
  int          queue_head;
  int          queue_tail;

  // Results by ticket
  logic [12:0] result_addr [RESULTS];
  logic [31:0] result_data [RESULTS];
  logic        result_error [RESULTS];
  logic        result_done [RESULTS];
  logic        result_aborted [RESULTS];
  int          result_waits [RESULTS];
  realtime     result_accepted [RESULTS];
  realtime     result_finished [RESULTS];
  int          next_ticket;

  // Address phase on the bus
  logic        address_valid;
  int          address_ticket;
  logic        address_write;
  logic [31:0] address_data;

  // Data phase in progress
  logic        data_valid;
  int          data_ticket;
  int          data_waits;

  logic        error_first;
  int          reset_cycles;
  realtime     release_time;
  int          protocol_errors;
  int          max_register_waits;

  initial begin
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    queue_head = 0;
    queue_tail = 0;
    next_ticket = 0;
    address_valid = 1'b0;
    address_ticket = 0;
    address_write = 1'b0;
    address_data = '0;
    data_valid = 1'b0;
    data_ticket = 0;
    data_waits = 0;
    error_first = 1'b0;
    reset_cycles = 0;
    release_time = 0;
    protocol_errors = 0;
    max_register_waits = 0;
    for (int i = 0; i < RESULTS; i++) begin
      result_addr[i] = '0;
      result_data[i] = '0;
      result_error[i] = 1'b0;
      result_done[i] = 1'b0;
      result_aborted[i] = 1'b0;
      result_waits[i] = 0;
      result_accepted[i] = 0;
      result_finished[i] = 0;
    end
    for (int i = 0; i < QUEUE; i++) begin
      queue_addr[i] = '0;
      queue_write[i] = 1'b0;
      queue_size[i] = 3'd2;
      queue_trans[i] = IDLE;
      queue_data[i] = '0;
      queue_ticket[i] = 0;
    end
  end

  function automatic void protocol_error(string text);
    protocol_errors++;
    $display("%t AHB PROTOCOL ERROR: %s", $realtime, text);
  endfunction

  // Bus driver
  task automatic drive_idle();
    hsel <= 1'b0;
    htrans <= IDLE;
    hwrite <= 1'b0;
    address_valid = 1'b0;
  endtask

  task automatic drive_next();
    int slot;
    if (queue_head == queue_tail) begin
      drive_idle();
      return;
    end
    slot = queue_head % QUEUE;
    queue_head++;
    hsel <= 1'b1;
    haddr <= queue_addr[slot];
    htrans <= queue_trans[slot];
    hwrite <= queue_write[slot];
    hsize <= queue_size[slot];
    address_valid = 1'b1;
    address_ticket = queue_ticket[slot];
    address_write = queue_write[slot];
    address_data = queue_data[slot];
  endtask

  task automatic abort_open();
    if (data_valid) begin
      result_aborted[data_ticket % RESULTS] = 1'b1;
      result_done[data_ticket % RESULTS] = 1'b1;
      result_finished[data_ticket % RESULTS] = $realtime;
    end
    if (address_valid) begin
      result_aborted[address_ticket % RESULTS] = 1'b1;
      result_done[address_ticket % RESULTS] = 1'b1;
      result_finished[address_ticket % RESULTS] = $realtime;
    end
    data_valid = 1'b0;
    address_valid = 1'b0;
    error_first = 1'b0;
  endtask

  always @(posedge hclk) begin
    if (reset_cycles > 0) begin
      hresetn <= 1'b0;
      reset_cycles--;
      abort_open();
      drive_idle();
    end else if (!hresetn) begin
      hresetn <= 1'b1;
      release_time = $realtime;
      drive_next();
    end else if ($isunknown({hreadyout, hresp})) begin
      protocol_error("HREADYOUT or HRESP unknown");
    end else if (hreadyout) begin
      if (error_first && !hresp) protocol_error("ERROR response without its second cycle");
      if (hresp && !error_first) protocol_error("ERROR response without its first cycle");
      error_first = 1'b0;

      // Data phase ends
      if (data_valid) begin
        result_data[data_ticket % RESULTS] = hrdata;
        result_error[data_ticket % RESULTS] = hresp;
        result_waits[data_ticket % RESULTS] = data_waits;
        result_finished[data_ticket % RESULTS] = $realtime;
        result_done[data_ticket % RESULTS] = 1'b1;
      end

      // Address phase taken
      data_valid = address_valid;
      data_ticket = address_ticket;
      data_waits = 0;
      if (address_valid) begin
        result_accepted[address_ticket % RESULTS] = $realtime;
        hwdata <= address_write ? address_data : 32'hDEAD_0000 | 32'(address_ticket & 16'hFFFF);
      end
      drive_next();
    end else begin
      // Wait state
      if (error_first) protocol_error("ERROR response longer than two cycles");
      error_first = hresp;
      if (!data_valid) protocol_error("HREADYOUT low with no transfer in its data phase");
      data_waits++;
      if (data_waits == HANG_CYCLES) begin
        protocol_error("transfer hangs with HREADYOUT low");
        result_aborted[data_ticket % RESULTS] = 1'b1;
        result_done[data_ticket % RESULTS] = 1'b1;
      end
    end
  end

  // Firmware side
  task automatic issue(input logic [12:0] addr, input logic write, input logic [31:0] data,
                       output int ticket, input logic [2:0] size = 3'd2,
                       input logic [1:0] trans = NONSEQ);
    int slot;
    while (queue_tail - queue_head >= QUEUE) @(posedge hclk);
    ticket = next_ticket;
    next_ticket++;
    result_done[ticket % RESULTS] = 1'b0;
    result_aborted[ticket % RESULTS] = 1'b0;
    result_error[ticket % RESULTS] = 1'b0;
    result_addr[ticket % RESULTS] = addr;
    slot = queue_tail % QUEUE;
    queue_addr[slot] = addr;
    queue_write[slot] = write;
    queue_size[slot] = size;
    queue_trans[slot] = trans;
    queue_data[slot] = data;
    queue_ticket[slot] = ticket;
    queue_tail++;
  endtask

  task automatic collect(input int ticket, output logic [31:0] data, output logic error);
    while (!result_done[ticket % RESULTS]) @(posedge hclk);
    data = result_data[ticket % RESULTS];
    error = result_error[ticket % RESULTS] | result_aborted[ticket % RESULTS];
    if (!error && result_addr[ticket % RESULTS] < 13'h400 &&
        result_waits[ticket % RESULTS] > max_register_waits)
      max_register_waits = result_waits[ticket % RESULTS];
  endtask

  task automatic write(input logic [12:0] addr, input logic [31:0] data, output logic error);
    int ticket;
    logic [31:0] unused;
    issue(addr, 1'b1, data, ticket);
    collect(ticket, unused, error);
  endtask

  task automatic read(input logic [12:0] addr, output logic [31:0] data, output logic error);
    int ticket;
    issue(addr, 1'b0, 32'h0, ticket);
    collect(ticket, data, error);
  endtask

  // Queued transfers start in the first cycle after the reset ends, so a
  // transfer can be queued while the reset is still low.
  task automatic bus_reset(input int cycles);
    reset_cycles = cycles;
    while (reset_cycles > 0) @(posedge hclk);
    @(posedge hclk);
  endtask

  function automatic logic in_data_phase(int ticket);
    return data_valid && data_ticket == ticket;
  endfunction

endmodule
