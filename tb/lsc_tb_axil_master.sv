`timescale 1ns/1ps
// AXI4-Lite master and protocol checks on cfg_clk
module lsc_tb_axil_master (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      core_cycle,

  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);
  import lsc_tb_pkg::*;

  localparam int LOG_READ_LIMIT = 24;
  localparam int RESET_EDGES    = 4;
  localparam int ASSERT_EDGES   = 3;
  localparam realtime DRIVE_DELAY = 0.05;

  bit     read_outstanding;
  bit     write_outstanding;
  int     released_edges;
  int     asserted_edges;
  int     longest_log_read;
  int     errors;

  // Requests from any process are served in order, one channel each. The
  // handshakes live in one place so that every caller stays small.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    bit          now;
    int          hold;
  } request_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0]  response;
    longint      accepted;
    bit          dropped;
  } result_t;

  request_t read_requests [$];
  request_t write_requests [$];
  result_t  read_results [int];
  result_t  write_results [int];
  int       read_tickets;
  int       write_tickets;
  event     read_posted;
  event     write_posted;
  event     read_served;
  event     write_served;

  function automatic void report(string message);
    errors++;
    $error("%s", message);
  endfunction

  initial begin
    awaddr = '0;
    awprot = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arprot = '0;
    arvalid = 1'b0;
    rready = 1'b0;
    read_outstanding = 1'b0;
    write_outstanding = 1'b0;
    released_edges = 0;
    asserted_edges = 0;
    longest_log_read = 0;
    errors = 0;
    read_tickets = 0;
    write_tickets = 0;
  end

  // Tasks sample at the clock edge and drive a moment after it, because
  // the simulator lets a non-blocking write from a resumed task reach a
  // flop on the same edge. `now` starts a request in the current cycle.
  task automatic serve_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                            output longint accepted, output bit dropped, input bit now, input int hold);
    int waited;
    data = '0;
    response = 2'b11;
    accepted = -1;
    dropped = 1'b0;
    if (!now) begin
      @(posedge clk);
    end
    #(DRIVE_DELAY);
    araddr = address;
    arprot = 3'b010;
    arvalid = 1'b1;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        dropped = 1'b1;
        break;
      end
      if (arready) begin
        break;
      end
    end
    if (!dropped) begin
      accepted = core_cycle;
      waited = 0;
      #(DRIVE_DELAY);
      arvalid = 1'b0;
      read_outstanding = 1'b1;
      rready = hold == 0;
      forever begin
        @(posedge clk);
        if (!rst_n) begin
          dropped = 1'b1;
          break;
        end
        waited++;
        if (rvalid) begin
          break;
        end
        if (waited > 4 * LOG_READ_LIMIT) begin
          report($sformatf("AXI read of 0x%03h got no response after %0d cycles", address, waited));
          dropped = 1'b1;
          break;
        end
      end
      if (!dropped && hold > 0) begin
        data = rdata;
        response = rresp;
        for (int i = 0; i <= hold; i++) begin
          if (i == hold) begin
            #(DRIVE_DELAY);
            rready = 1'b1;
          end
          @(posedge clk);
          if (!rst_n) begin
            dropped = 1'b1;
            break;
          end
          if (rvalid !== 1'b1 || rdata !== data || rresp !== response) begin
            report($sformatf("read of 0x%03h: rvalid, rdata or rresp changed before rready", address));
          end
        end
      end
      if (!dropped) begin
        data = rdata;
        response = rresp;
        if (is_log_address(address)) begin
          if (waited > longest_log_read) begin
            longest_log_read = waited;
          end
          if (waited > LOG_READ_LIMIT) begin
            report($sformatf("log read of 0x%03h answered after %0d cfg cycles, limit %0d", address, waited,
                             LOG_READ_LIMIT));
          end
        end else if (waited != 1) begin
          report($sformatf("register read of 0x%03h answered after %0d cfg cycles, expected 1", address, waited));
        end
      end
    end
    #(DRIVE_DELAY);
    arvalid = 1'b0;
    rready = 1'b0;
    read_outstanding = 1'b0;
  endtask

  task automatic serve_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, output longint accepted, output bit dropped,
                             input bit now, input int hold);
    int waited;
    response = 2'b11;
    accepted = -1;
    dropped = 1'b0;
    if (!now) begin
      @(posedge clk);
    end
    #(DRIVE_DELAY);
    awaddr = address;
    awprot = 3'b010;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        dropped = 1'b1;
        break;
      end
      if (awready != wready) begin
        report($sformatf("awready and wready differ on a write of 0x%03h", address));
      end
      if (awready && wready) begin
        break;
      end
    end
    if (!dropped) begin
      accepted = core_cycle;
      waited = 0;
      #(DRIVE_DELAY);
      awvalid = 1'b0;
      wvalid = 1'b0;
      write_outstanding = 1'b1;
      bready = hold == 0;
      forever begin
        @(posedge clk);
        if (!rst_n) begin
          dropped = 1'b1;
          break;
        end
        waited++;
        if (bvalid || waited > 8) begin
          break;
        end
      end
      if (!dropped && hold > 0) begin
        response = bresp;
        for (int i = 0; i <= hold; i++) begin
          if (i == hold) begin
            #(DRIVE_DELAY);
            bready = 1'b1;
          end
          @(posedge clk);
          if (!rst_n) begin
            dropped = 1'b1;
            break;
          end
          if (bvalid !== 1'b1 || bresp !== response) begin
            report($sformatf("write of 0x%03h: bvalid or bresp changed before bready", address));
          end
        end
      end
      if (!dropped) begin
        response = bresp;
        if (waited != 1) begin
          report($sformatf("write of 0x%03h answered after %0d cfg cycles, expected 1", address, waited));
        end
      end
    end
    #(DRIVE_DELAY);
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    write_outstanding = 1'b0;
  endtask

  // Servers
  initial begin
    int ticket;
    request_t request;
    result_t result;
    ticket = 0;
    forever begin
      while (read_requests.size() == 0) begin
        @(read_posted);
      end
      request = read_requests.pop_front();
      serve_read(request.address, result.data, result.response, result.accepted, result.dropped, request.now,
                 request.hold);
      read_results[ticket] = result;
      ticket++;
      -> read_served;
    end
  end

  initial begin
    int ticket;
    request_t request;
    result_t result;
    ticket = 0;
    forever begin
      while (write_requests.size() == 0) begin
        @(write_posted);
      end
      request = write_requests.pop_front();
      serve_write(request.address, request.data, request.strobe, result.response, result.accepted, result.dropped,
                  request.now, request.hold);
      result.data = request.data;
      write_results[ticket] = result;
      ticket++;
      -> write_served;
    end
  end

  // Requests
  task automatic read_at(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                         output longint accepted, output bit dropped, input bit now, input int hold = 0);
    int ticket;
    ticket = read_tickets;
    read_tickets++;
    read_requests.push_back('{address: address, data: '0, strobe: '0, now: now, hold: hold});
    -> read_posted;
    while (!read_results.exists(ticket)) begin
      @(read_served);
    end
    data = read_results[ticket].data;
    response = read_results[ticket].response;
    accepted = read_results[ticket].accepted;
    dropped = read_results[ticket].dropped;
    read_results.delete(ticket);
  endtask

  task automatic write_at(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                          output logic [1:0] response, output longint accepted, output bit dropped,
                          input bit now, input int hold = 0);
    int ticket;
    ticket = write_tickets;
    write_tickets++;
    write_requests.push_back('{address: address, data: data, strobe: strobe, now: now, hold: hold});
    -> write_posted;
    while (!write_results.exists(ticket)) begin
      @(write_served);
    end
    response = write_results[ticket].response;
    accepted = write_results[ticket].accepted;
    dropped = write_results[ticket].dropped;
    write_results.delete(ticket);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    longint accepted;
    bit dropped;
    read_at(address, data, response, accepted, dropped, 1'b0);
    if (dropped) begin
      report($sformatf("read of 0x%03h dropped outside a reset", address));
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response);
    longint accepted;
    bit dropped;
    write_at(address, data, strobe, response, accepted, dropped, 1'b0);
    if (dropped) begin
      report($sformatf("write of 0x%03h dropped outside a reset", address));
    end
  endtask

  // A reset held from power-up has no falling edge, so its asynchronous
  // clear acts at the first clock edge, where the check below would race it.
  bit fell_while_running;

  always @(negedge rst_n) begin
    fell_while_running = released_edges > 0;
  end

  // Protocol checks. A reset reaches the slave's ready through two plain
  // stages after its asynchronous clear, so ready may stay high for three
  // edges after the pin falls, while rvalid and bvalid must fall at once.
  // From then until four edges after the pin rises no transfer is taken.
  always @(posedge clk) begin
    if (!rst_n) begin
      released_edges = 0;
      if (asserted_edges <= RESET_EDGES) begin
        asserted_edges++;
      end
    end else begin
      asserted_edges = 0;
      if (released_edges <= RESET_EDGES) begin
        released_edges++;
      end
    end
    if ((!rst_n && asserted_edges > ASSERT_EDGES) || (rst_n && released_edges <= RESET_EDGES)) begin
      if (arready || awready || wready) begin
        report($sformatf("AXI ready high during the register block reset (%0d edges after %s)",
                         rst_n ? released_edges : asserted_edges, rst_n ? "release" : "assertion"));
      end
    end
    if (!rst_n && (rvalid || bvalid) && (asserted_edges > 1 || fell_while_running)) begin
      report($sformatf("rvalid %b, bvalid %b while cfg_rst_n is low", rvalid, bvalid));
    end
    if (rst_n && released_edges > RESET_EDGES) begin
      if (rvalid && !read_outstanding) begin
        report("rvalid with no read outstanding");
      end
      if (bvalid && !write_outstanding) begin
        report("bvalid with no write outstanding");
      end
    end
  end

endmodule
