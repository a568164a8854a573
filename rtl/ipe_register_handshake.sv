// Register crossing, core side

module ipe_register_handshake (
  input  logic        clk,
  input  logic        rst,
  input  logic        request_level,
  output logic        acknowledge_level,
  input  logic        held_write,
  input  logic [15:0] held_address,
  input  logic [31:0] held_write_data,
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  output logic [31:0] read_data_held
);

  // Synchronize the request level
  // This synchronizer is left out of the core reset, so that an acknowledge
  // can fall with its request while the core is in reset.
  logic request;

  ipe_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (request_level),
    .q   (request)
  );

  // Run each access once
  // A request that falls while its access is in progress was withdrawn by a
  // register reset, so it completes without an acknowledge to avoid
  // acknowledging a later request that the core has not performed.
  // The core reset raises no acknowledge: it keeps one already raised for a
  // performed access until its request falls, and drops an access in progress,
  // so that a request waiting or in progress is performed after the reset.
  logic busy;
  logic withdrawn;
  logic begin_access;

  assign begin_access = request & ~busy & ~acknowledge_level;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge_level <= acknowledge_level & request;
      busy              <= 1'b0;
      withdrawn         <= 1'b0;
      access_start      <= 1'b0;
    end else begin
      access_start <= begin_access;
      if (begin_access) begin
        busy      <= 1'b1;
        withdrawn <= 1'b0;
      end else if (busy & access_done) begin
        busy              <= 1'b0;
        acknowledge_level <= request & ~withdrawn;
      end else if (busy & ~request) begin
        withdrawn <= 1'b1;
      end else if (~busy & acknowledge_level & ~request) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  // Copy the held fields into the core domain
  always_ff @(posedge clk) begin
    if (rst) begin
      access_write      <= 1'b0;
      access_address    <= 16'd0;
      access_write_data <= 32'd0;
    end else if (begin_access) begin
      access_write      <= held_write;
      access_address    <= held_address;
      access_write_data <= held_write_data;
    end
  end

  // Hold the read data
  // No reset, so a read acknowledged during a core reset, which the core
  // performed before it, keeps its data.
  always_ff @(posedge clk) begin
    if (~rst & busy & access_done & ~access_write) begin
      read_data_held <= access_read_data;
    end
  end

endmodule
