// AHB-Lite slave

module gms_ahb (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        scan_en,

  input  wire        hsel,
  input  wire [11:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire        hreadyout,
  output wire        hresp,
  output wire [31:0] hrdata,

  output wire        bridge_start,
  output wire        bridge_write,
  output wire [9:0]  bridge_address,
  output wire [31:0] bridge_write_data,
  input  wire        bridge_ready,
  input  wire        bridge_done,
  input  wire        bridge_error,
  input  wire [31:0] bridge_read_data,
  input  wire        core_reset
);

  localparam [31:0] ID_VALUE = 32'h474D_5301;

  localparam [2:0] STATE_IDLE   = 3'd0;
  localparam [2:0] STATE_ERROR  = 3'd1;
  localparam [2:0] STATE_ERROR2 = 3'd2;
  localparam [2:0] STATE_WAIT   = 3'd3;
  localparam [2:0] STATE_CORE   = 3'd4;

  // Decode the address phase, with NONSEQ and SEQ served alike
  wire transfer = hsel & hready & htrans[1];
  wire unused_htrans_bit = htrans[0];
  wire word_size = (hsize == 3'b010);
  wire aligned = (haddr[1:0] == 2'b00);
  wire select_id = (haddr[11:2] == 10'h000);
  wire select_bridge = (haddr[11:2] == 10'h001);
  wire select_config = (haddr[11:2] >= 10'h040) & (haddr[11:2] <= 10'h045);
  wire select_mask = (haddr[11:2] >= 10'h04B) & (haddr[11:2] <= 10'h04D);
  wire select_status = (haddr[11:2] == 10'h048);
  wire select_iso_miss = (haddr[11:2] == 10'h049);
  wire select_table = (haddr[11:10] == 2'b01) | (haddr[11:10] == 2'b10);
  wire select_host = select_id | select_bridge;
  wire select_core = select_config | select_mask | select_status | select_iso_miss | select_table;
  wire read_only = select_host | select_iso_miss;

  wire refuse = ~word_size | ~aligned | ~(select_host | select_core) | (hwrite & read_only) | (select_core & core_reset);
  wire host_read = transfer & ~refuse & select_host;
  wire core_begin = transfer & ~refuse & select_core;

  // Follow the data phase
  reg [2:0] state;
  reg       ready;
  reg       response;
  reg       data_valid;
  reg       access_write;
  reg [9:0] access_address;
  wire      access_clk;

  wire core_error = ((state == STATE_WAIT) & core_reset) | ((state == STATE_CORE) & bridge_error);
  wire core_read_done = (state == STATE_CORE) & bridge_done & ~access_write;
  wire open_phase = (state == STATE_IDLE) | (state == STATE_ERROR2);
  wire read_load = hresetn & ((open_phase & host_read) | core_read_done);

  always @(posedge hclk) begin
    if (!hresetn) begin
      state <= STATE_IDLE;
      ready <= 1'b1;
      response <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_load;
      case (state)
        STATE_ERROR: begin
          state <= STATE_ERROR2;
          ready <= 1'b1;
          response <= 1'b1;
        end
        STATE_WAIT: begin
          if (core_error) begin
            state <= STATE_ERROR;
            response <= 1'b1;
          end else if (bridge_ready) begin
            state <= STATE_CORE;
          end
        end
        STATE_CORE: begin
          if (core_error) begin
            state <= STATE_ERROR;
            response <= 1'b1;
          end else if (bridge_done) begin
            state <= STATE_IDLE;
            ready <= 1'b1;
          end
        end
        default: begin
          response <= 1'b0;
          if (transfer & refuse) begin
            state <= STATE_ERROR;
            ready <= 1'b0;
            response <= 1'b1;
          end else if (core_begin) begin
            state <= STATE_WAIT;
            ready <= 1'b0;
          end else begin
            state <= STATE_IDLE;
            ready <= 1'b1;
          end
        end
      endcase
    end
  end

  // Keep the core access for the bridge
  gms_clock_gate u_access_gate (
    .clk         (hclk),
    .enable      (open_phase & core_begin),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always @(posedge access_clk) begin
    access_write <= hwrite;
    access_address <= haddr[11:2];
  end

  // Drive read data only in the last cycle of an OKAY read
  // The gate also opens during hresetn, so that the register returns to zero.
  reg  [31:0] read_data;
  wire        read_clk;
  wire [31:0] host_data = select_id ? ID_VALUE : {31'd0, core_reset};

  gms_clock_gate u_read_gate (
    .clk         (hclk),
    .enable      (read_load | data_valid | ~hresetn),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    if (~read_load) begin
      read_data <= 32'd0;
    end else if (core_read_done) begin
      read_data <= bridge_read_data;
    end else begin
      read_data <= host_data;
    end
  end

  assign hreadyout = ready;
  assign hresp = response;
  assign hrdata = read_data;
  assign bridge_start = (state == STATE_WAIT) & ~core_reset & bridge_ready;
  assign bridge_write = access_write;
  assign bridge_address = access_address;
  assign bridge_write_data = hwdata;

endmodule
