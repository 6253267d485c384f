// APB slave for the descriptor table, on pclk. A transfer to a table address is held in the holding register and
// passed to the core domain by a four-phase request and acknowledge, and apb_pready rises for one cycle once the
// acknowledge has come back, with the entry that the core copied for a read. A transfer to any other address never
// reaches the core and completes in its first access cycle with apb_pslverr.
module tmu_apb (
  input             pclk,
  input             reset_n,
  input             apb_psel,
  input             apb_penable,
  input             apb_pwrite,
  input      [7:0]  apb_paddr,
  input      [19:0] apb_pwdata,
  output reg [19:0] apb_prdata,
  output reg        apb_pready,
  output reg        apb_pslverr,
  output reg        request,
  output reg        hold_write,
  output reg [3:0]  hold_index,
  output reg [19:0] hold_data,
  input             acknowledge,
  input      [19:0] read_data
);

  wire acknowledge_sync;
  wire address_error;
  wire start;
  wire error_start;
  wire launch;
  wire done;
  wire answer;
  reg  owned;
  reg  owner_in_access;

  // acknowledge synchronizer
  tmu_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // transfer decode
  assign address_error = (apb_paddr[7:6] != 2'b00) || (apb_paddr[1:0] != 2'b00);

  // A transfer starts on apb_psel alone, not on the setup phase, so that a transfer whose setup phase fell inside
  // our reset is still served when the reset ends.
  assign start = apb_psel && !request && !apb_pready;
  assign error_start = start && address_error;
  assign launch = start && !address_error && !acknowledge_sync;
  assign done = request && acknowledge_sync;

  // A master that was reset by a short presetn pulse before we were ends its transfer without a completion, by
  // dropping apb_psel or by starting a new setup phase, while the old handshake is still out. The handshake then
  // loses its owner, and the old completion is never taken for the new transfer, which is served after our reset.
  assign answer = done && owned && apb_psel && apb_penable;

  // holding register
  always @(posedge pclk) begin
    if (launch) begin
      hold_write <= apb_pwrite;
      hold_index <= apb_paddr[5:2];
      hold_data <= apb_pwdata;
    end
  end

  // request, held until the acknowledge returns
  always @(posedge pclk) begin
    if (!reset_n)
      request <= 1'b0;
    else
      request <= launch || (request && !acknowledge_sync);
  end

  // owner of the handshake
  always @(posedge pclk) begin
    if (!reset_n) begin
      owned <= 1'b0;
      owner_in_access <= 1'b0;
    end
    else if (launch) begin
      owned <= 1'b1;
      owner_in_access <= apb_penable;
    end
    else if (!apb_psel || (owner_in_access && !apb_penable)) begin
      owned <= 1'b0;
      owner_in_access <= 1'b0;
    end
    else if (apb_penable) begin
      owner_in_access <= 1'b1;
    end
  end

  // completion
  always @(posedge pclk) begin
    if (!reset_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end
    else begin
      apb_pready <= answer || error_start;
      apb_pslverr <= error_start;
    end
  end

  // read data
  always @(posedge pclk) begin
    if (error_start)
      apb_prdata <= 20'd0;
    else if (answer && !hold_write)
      apb_prdata <= read_data;
  end

endmodule
