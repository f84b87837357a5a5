// AHB-Lite register slave on hclk: thresholds, level defaults and counter copies.
module cmp_regs #(
  parameter logic [2:0]  CONTROL_RESET    = 3'h0,
  parameter logic [15:0] DEPTH_FAST_RESET = 16'h0800,
  parameter logic [15:0] DEPTH_DEEP_RESET = 16'h0040,
  parameter logic [12:0] SIZE_POOR_RESET  = 13'h0F00,
  parameter logic [12:0] SIZE_GOOD_RESET  = 13'h0800,
  parameter logic [5:0]  WINDOWS_RESET    = 6'h3C
) (
  input  logic         hclk,
  input  logic         reset_n,

  // AHB-LITE SLAVE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // THRESHOLDS
  output logic [2:0]   control,
  output logic [15:0]  depth_fast,
  output logic [15:0]  depth_deep,
  output logic [12:0]  size_poor,
  output logic [12:0]  size_good,
  output logic [5:0]   windows,

  // COUNTER COPIES
  input  logic [31:0]  blocks_fast,
  input  logic [31:0]  blocks_normal,
  input  logic [31:0]  blocks_deep,
  input  logic [31:0]  in_bytes,
  input  logic [31:0]  out_bytes,
  input  logic [31:0]  stall_cycles
);

  localparam logic [31:0] IDENTIFICATION = 32'h4C5A_4301;

  localparam logic [9:0] ADDRESS_ID            = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL       = 10'h001;
  localparam logic [9:0] ADDRESS_DEPTH_FAST    = 10'h002;
  localparam logic [9:0] ADDRESS_DEPTH_DEEP    = 10'h003;
  localparam logic [9:0] ADDRESS_SIZE_POOR     = 10'h004;
  localparam logic [9:0] ADDRESS_SIZE_GOOD     = 10'h005;
  localparam logic [9:0] ADDRESS_WINDOWS       = 10'h006;
  localparam logic [9:0] ADDRESS_BLOCKS_FAST   = 10'h008;
  localparam logic [9:0] ADDRESS_BLOCKS_NORMAL = 10'h009;
  localparam logic [9:0] ADDRESS_BLOCKS_DEEP   = 10'h00A;
  localparam logic [9:0] ADDRESS_IN_BYTES      = 10'h00B;
  localparam logic [9:0] ADDRESS_OUT_BYTES     = 10'h00C;
  localparam logic [9:0] ADDRESS_STALL_CYCLES  = 10'h00D;

  // Lanes of the 32-bit word that the write presents new data on
  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                        input logic [3:0] lanes);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = lanes[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return result;
  endfunction

  logic        write_pending;
  logic        read_pending;
  logic [9:0]  address;
  logic [3:0]  lanes;
  logic [3:0]  address_lanes;
  logic        selected;
  logic [31:0] read_value;

  // ADDRESS PHASE
  // A size of a word or more writes the whole word
  always_comb begin
    case (ahb_hsize)
      3'd0:    address_lanes = 4'b0001 << ahb_haddr[1:0];
      3'd1:    address_lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default: address_lanes = 4'b1111;
    endcase
  end

  assign selected = ahb_hsel && ahb_htrans[1];

  // The address phase is taken from the pins every cycle, with no reset, because the first
  // access after hresetn arrives while the synchronized reset is still asserted.
  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      write_pending <= selected && ahb_hwrite;
      read_pending  <= selected && !ahb_hwrite;
      address       <= ahb_haddr[11:2];
      lanes         <= address_lanes;
    end
  end

  // REGISTERS
  // A write in its data phase takes priority over the reset for the same reason; the master
  // sends no transfer while its own reset is asserted.
  always_ff @(posedge hclk) begin
    if (write_pending && (address == ADDRESS_CONTROL)) begin
      control <= 3'(merge(32'(control), ahb_hwdata, lanes));
    end else if (!reset_n) begin
      control <= CONTROL_RESET;
    end
    if (write_pending && (address == ADDRESS_DEPTH_FAST)) begin
      depth_fast <= 16'(merge(32'(depth_fast), ahb_hwdata, lanes));
    end else if (!reset_n) begin
      depth_fast <= DEPTH_FAST_RESET;
    end
    if (write_pending && (address == ADDRESS_DEPTH_DEEP)) begin
      depth_deep <= 16'(merge(32'(depth_deep), ahb_hwdata, lanes));
    end else if (!reset_n) begin
      depth_deep <= DEPTH_DEEP_RESET;
    end
    if (write_pending && (address == ADDRESS_SIZE_POOR)) begin
      size_poor <= 13'(merge(32'(size_poor), ahb_hwdata, lanes));
    end else if (!reset_n) begin
      size_poor <= SIZE_POOR_RESET;
    end
    if (write_pending && (address == ADDRESS_SIZE_GOOD)) begin
      size_good <= 13'(merge(32'(size_good), ahb_hwdata, lanes));
    end else if (!reset_n) begin
      size_good <= SIZE_GOOD_RESET;
    end
    if (write_pending && (address == ADDRESS_WINDOWS)) begin
      windows <= 6'(merge(32'(windows), ahb_hwdata, lanes));
    end else if (!reset_n) begin
      windows <= WINDOWS_RESET;
    end
  end

  // READ DATA
  always_comb begin
    case (address)
      ADDRESS_ID:            read_value = IDENTIFICATION;
      ADDRESS_CONTROL:       read_value = 32'(control);
      ADDRESS_DEPTH_FAST:    read_value = 32'(depth_fast);
      ADDRESS_DEPTH_DEEP:    read_value = 32'(depth_deep);
      ADDRESS_SIZE_POOR:     read_value = 32'(size_poor);
      ADDRESS_SIZE_GOOD:     read_value = 32'(size_good);
      ADDRESS_WINDOWS:       read_value = 32'(windows);
      ADDRESS_BLOCKS_FAST:   read_value = blocks_fast;
      ADDRESS_BLOCKS_NORMAL: read_value = blocks_normal;
      ADDRESS_BLOCKS_DEEP:   read_value = blocks_deep;
      ADDRESS_IN_BYTES:      read_value = in_bytes;
      ADDRESS_OUT_BYTES:     read_value = out_bytes;
      ADDRESS_STALL_CYCLES:  read_value = stall_cycles;
      default:               read_value = 32'd0;
    endcase
  end

  assign ahb_hrdata    = read_pending ? read_value : 32'd0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

endmodule
