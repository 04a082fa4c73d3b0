// AHB to core bridge

module gms_bridge (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        bridge_start,
  input  wire        bridge_write,
  input  wire [9:0]  bridge_address,
  input  wire [31:0] bridge_write_data,
  output wire        bridge_ready,
  output wire        bridge_done,
  output wire        bridge_error,
  output wire [31:0] bridge_read_data,
  output wire        core_reset,

  output wire        core_access,
  output wire        core_write,
  output wire [9:0]  core_address,
  output wire [31:0] core_write_data,
  input  wire        core_done,
  input  wire [31:0] core_read_data
);

  localparam [1:0] HOST_IDLE    = 2'd0;
  localparam [1:0] HOST_REQUEST = 2'd1;
  localparam [1:0] HOST_RELEASE = 2'd2;

  localparam [1:0] CORE_RELEASE = 2'd0;
  localparam [1:0] CORE_IDLE    = 2'd1;
  localparam [1:0] CORE_BUSY    = 2'd2;
  localparam [1:0] CORE_ACK     = 2'd3;

  reg  request;
  reg  acknowledge;
  wire request_sync;
  wire acknowledge_sync;

  // Synchronize the handshake and the core reset
  // These synchronizers are never reset, so that each side follows the other's level through its own reset.
  gms_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (rst),
    .q   (core_reset)
  );

  gms_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  gms_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_sync)
  );

  // Raise the request and hold it until the acknowledge or a core reset
  // After a reset of either side, the next request waits for the acknowledge to fall.
  reg [1:0] host_state;

  wire host_abort = (host_state == HOST_REQUEST) & core_reset;
  wire host_finish = (host_state == HOST_REQUEST) & ~core_reset & acknowledge_sync;

  always @(posedge hclk) begin
    if (!hresetn) begin
      host_state <= HOST_RELEASE;
      request <= 1'b0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (bridge_start) begin
            host_state <= HOST_REQUEST;
            request <= 1'b1;
          end
        end
        HOST_REQUEST: begin
          if (host_abort | host_finish) begin
            host_state <= HOST_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (~acknowledge_sync) begin
            host_state <= HOST_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the address and data while the request is up
  reg        host_write;
  reg [9:0]  host_address;
  reg [31:0] host_write_data;
  wire       host_clk;

  gms_clock_gate u_host_gate (
    .clk         (hclk),
    .enable      (bridge_start),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  always @(posedge host_clk) begin
    host_write <= bridge_write;
    host_address <= bridge_address;
    host_write_data <= bridge_write_data;
  end

  // Serve one access for each rising request
  // An access whose request fell while it was served is finished without an acknowledge, to avoid a stale one.
  reg [1:0] core_state;
  reg       access;
  reg       released;

  wire core_take = (core_state == CORE_IDLE) & request_sync;
  wire core_answer = (core_state == CORE_BUSY) & core_done & request_sync & ~released;
  wire core_drop = (core_state == CORE_BUSY) & core_done & (~request_sync | released);

  always @(posedge clk) begin
    if (rst) begin
      core_state <= CORE_RELEASE;
      access <= 1'b0;
      released <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access <= core_take;
      case (core_state)
        CORE_IDLE: begin
          if (request_sync) begin
            core_state <= CORE_BUSY;
            released <= 1'b0;
          end
        end
        CORE_BUSY: begin
          if (~request_sync) begin
            released <= 1'b1;
          end
          if (core_answer) begin
            core_state <= CORE_ACK;
            acknowledge <= 1'b1;
          end else if (core_drop) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_ACK: begin
          if (~request_sync) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          if (~request_sync) begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Take the held address and data into the core domain with the request
  reg        take_write;
  reg [9:0]  take_address;
  reg [31:0] take_write_data;
  wire       take_clk;

  gms_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (core_take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always @(posedge take_clk) begin
    take_write <= host_write;
    take_address <= host_address;
    take_write_data <= host_write_data;
  end

  assign bridge_ready = (host_state == HOST_IDLE);
  assign bridge_done = host_finish;
  assign bridge_error = host_abort;
  assign bridge_read_data = core_read_data;
  assign core_access = access;
  assign core_write = take_write;
  assign core_address = take_address;
  assign core_write_data = take_write_data;

endmodule
