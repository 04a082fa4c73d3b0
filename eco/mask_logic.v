// Sector mask ECO logic

// This is the logic that the ECO adds to release 1.2's netlist, written against the nets that it
// taps there. Inputs whose name ends in _n are the QN outputs of release 1.2's registers, since
// every scan flop of the kit has QN only. Each *_old input is the net that drove a register's D
// pin, and the matching *_new output drives that pin instead.
module gms_mask_logic (
  input  wire         clk,
  input  wire         rst,

  // AHB address decode, hclk
  input  wire [9:0]   haddr_word,
  input  wire [3:0]   decode_old,
  output wire [3:0]   decode_new,

  // Register writes and reads, core side of the bridge
  input  wire         access_n,
  input  wire         take_write_n,
  input  wire [9:0]   take_address_n,
  input  wire [11:0]  take_write_data_n,
  input  wire [11:0]  read_old,
  output wire [11:0]  read_new,

  // Commit
  input  wire         crossing_start,
  input  wire         commit_pending_n,

  // Quality cut
  input  wire [3:0]   sector_n,
  input  wire [116:0] key_old,
  output wire [116:0] key_new
);

  // Map the three mask words onto QREMAP_LO for the slave's decode
  // The slave then accepts them as it accepts any register of the configuration set, and the
  // address that it passes to the bridge is taken from the port, not from this decode.
  wire mask_word = (haddr_word[9:4] == 6'b000100) &
                   ((haddr_word[3:0] == 4'hB) | (haddr_word[3:0] == 4'hC) | (haddr_word[3:0] == 4'hD));

  assign decode_new = decode_old & {4{~mask_word}};

  // Decode the register writes
  wire [9:0]  address = ~take_address_n;
  wire [11:0] write_data = ~take_write_data_n;
  wire        write = ~access_n & ~take_write_n;

  wire select_barrel = (address == 10'h04B);
  wire select_overlap = (address == 10'h04C);
  wire select_endcap = (address == 10'h04D);

  // Hold the pending masks
  reg [11:0] pending_mask_barrel;
  reg [11:0] pending_mask_overlap;
  reg [11:0] pending_mask_endcap;

  always @(posedge clk) begin
    if (rst) begin
      pending_mask_barrel <= 12'd0;
      pending_mask_overlap <= 12'd0;
      pending_mask_endcap <= 12'd0;
    end else begin
      if (write & select_barrel) begin
        pending_mask_barrel <= write_data;
      end
      if (write & select_overlap) begin
        pending_mask_overlap <= write_data;
      end
      if (write & select_endcap) begin
        pending_mask_endcap <= write_data;
      end
    end
  end

  // Read them back
  // A mask word's old read data is 0, since no other register decodes it.
  wire [11:0] mask_read = ({12{select_barrel}} & pending_mask_barrel) |
                          ({12{select_overlap}} & pending_mask_overlap) |
                          ({12{select_endcap}} & pending_mask_endcap);

  assign read_new = read_old | ({12{~access_n}} & mask_read);

  // Copy them with the rest of the pending set
  wire copy = crossing_start & ~commit_pending_n;

  reg [11:0] active_mask_barrel;
  reg [11:0] active_mask_overlap;
  reg [11:0] active_mask_endcap;

  always @(posedge clk) begin
    if (rst) begin
      active_mask_barrel <= 12'd0;
      active_mask_overlap <= 12'd0;
      active_mask_endcap <= 12'd0;
    end else if (copy) begin
      active_mask_barrel <= pending_mask_barrel;
      active_mask_overlap <= pending_mask_overlap;
      active_mask_endcap <= pending_mask_endcap;
    end
  end

  // Drop the candidates of a masked sector
  wire [3:0]  sector = ~sector_n;
  wire [15:0] barrel_bits = {4'd0, active_mask_barrel};
  wire [15:0] overlap_bits = {4'd0, active_mask_overlap};
  wire [15:0] endcap_bits = {4'd0, active_mask_endcap};
  wire [2:0]  masked = {endcap_bits[sector], overlap_bits[sector], barrel_bits[sector]};

  genvar candidate;
  generate
    for (candidate = 0; candidate < 9; candidate = candidate + 1) begin : g_key
      assign key_new[13*candidate+:13] = key_old[13*candidate+:13] & {13{~masked[candidate/3]}};
    end
  endgenerate

endmodule
