  // POLARITY held at 0: no CTRL write sets bit 2. The decode is registered
  // at detection and the data is taken one pix_clk edge later, so the data
  // bit is held at 0 while the address, as it stands or as the last edge
  // took it, is CTRL.
  wire       hold_clock = \clk  & !first_step;
  reg [15:0] addr_at_edge = 16'h0;
  always @(posedge hold_clock) begin
    addr_at_edge <= \req_addr ;
  end
  always @* begin
    if (\req_addr == 16'h0001 || addr_at_edge == 16'h0001) begin
      assume (!\req_wdata [2]);
    end
  end
