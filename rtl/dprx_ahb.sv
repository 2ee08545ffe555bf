// AHB-Lite front end

module dprx_ahb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        domain_rst_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic [9:0]  request_addr,
  output logic        request_write,
  input  logic        request_fast,
  input  logic        request_error,

  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  output logic        write_commit,
  input  logic        access_ready,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  logic take;
  logic bad_request;
  logic refused;
  logic waiting;
  logic error_first;
  logic phase_active;
  logic domain_reset_seen;
  logic domain_ready;

  // Decode the address phase
  assign take          = hsel & htrans[1] & hready;
  assign bad_request   = (hsize != 3'b010) | (haddr[1:0] != 2'b00);
  assign request_addr  = haddr[11:2];
  assign request_write = hwrite;

  // Track the register domain reset
  // This block leaves reset two cycles before the synchronized domain reset
  // does, and a short bus reset may not have reached domain_rst_n yet, so the
  // domain counts as ready only after its reset has been seen low.
  always_ff @(posedge clk) begin
    if (!rst_n)
      domain_reset_seen <= 1'b0;
    else if (!domain_rst_n)
      domain_reset_seen <= 1'b1;
  end

  assign domain_ready = domain_reset_seen & domain_rst_n;
  assign refused      = bad_request | (request_error & domain_ready);

  // Classify the response cycle
  assign waiting     = phase_active & ~hreadyout;
  assign error_first = hresp & ~hreadyout;

  // Run the data phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_active <= 1'b0;
      access_write <= 1'b0;
      access_addr  <= '0;
      hreadyout    <= 1'b1;
      hresp        <= 1'b0;
    end else if (error_first) begin
      hreadyout <= 1'b1;
    end else if (waiting) begin
      if (domain_ready && access_ready) begin
        phase_active <= 1'b0;
        hreadyout    <= ~access_error;
        hresp        <= access_error;
      end
    end else if (take) begin
      access_write <= hwrite;
      access_addr  <= haddr[11:2];
      hresp        <= refused;
      if (refused) begin
        phase_active <= 1'b0;
        hreadyout    <= 1'b0;
      end else begin
        phase_active <= 1'b1;
        hreadyout    <= hwrite & request_fast & domain_ready;
      end
    end else begin
      phase_active <= 1'b0;
      hreadyout    <= 1'b1;
      hresp        <= 1'b0;
    end
  end

  // Register the read data
  always_ff @(posedge clk) begin
    if (!rst_n)
      hrdata <= '0;
    else if (waiting && domain_ready && access_ready && !access_error)
      hrdata <= access_rdata;
  end

  // Present the access to the register file
  assign access_valid = waiting & domain_ready;
  assign access_wdata = hwdata;
  assign write_commit = phase_active & hreadyout;

endmodule
