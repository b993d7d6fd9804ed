module te_bank #(
  parameter LANES = 8
) (
  input                clk,
  input                rst_n,
  input                scan_en,
  input                advance,

  input  [LANES-1:0]   older_need,
  input  [LANES*9-1:0] older_addr,
  input  [LANES-1:0]   newer_need,
  input  [LANES*9-1:0] newer_addr,
  output               read,
  output [8:0]         addr,
  output reg           grant_valid,
  output reg [8:0]     grant_addr,

  input  [63:0]        read_data,
  input  [LANES*3-1:0] lane_index,
  input  [LANES-1:0]   lane_select,
  output [LANES*8-1:0] capture_byte,
  output [LANES*8-1:0] select_byte
);

  localparam DEPTH = (LANES <= 8) ? 3 : 4;
  localparam P = 1 << DEPTH;

  genvar i;

  // lowest lane wins within each slot
  wire [2*P-2:0]       older_valid;
  wire [9*(2*P-1)-1:0] older_pick;
  wire [2*P-2:0]       newer_valid;
  wire [9*(2*P-1)-1:0] newer_pick;

  generate
    for (i = 0; i < P; i = i + 1) begin : leaf
      if (i < LANES) begin : used
        assign older_valid[P-1+i] = older_need[i];
        assign older_pick[9*(P-1+i) +: 9] = older_addr[9*i +: 9];
        assign newer_valid[P-1+i] = newer_need[i];
        assign newer_pick[9*(P-1+i) +: 9] = newer_addr[9*i +: 9];
      end else begin : pad
        assign older_valid[P-1+i] = 1'b0;
        assign older_pick[9*(P-1+i) +: 9] = 9'd0;
        assign newer_valid[P-1+i] = 1'b0;
        assign newer_pick[9*(P-1+i) +: 9] = 9'd0;
      end
    end
    for (i = P - 2; i >= 0; i = i - 1) begin : node
      assign older_valid[i] = older_valid[2*i+1] | older_valid[2*i+2];
      assign older_pick[9*i +: 9] = older_valid[2*i+1] ? older_pick[9*(2*i+1) +: 9] : older_pick[9*(2*i+2) +: 9];
      assign newer_valid[i] = newer_valid[2*i+1] | newer_valid[2*i+2];
      assign newer_pick[9*i +: 9] = newer_valid[2*i+1] ? newer_pick[9*(2*i+1) +: 9] : newer_pick[9*(2*i+2) +: 9];
    end
  endgenerate

  // the older slot's second read first
  assign read = older_valid[0] | newer_valid[0];
  assign addr = older_valid[0] ? older_pick[8:0] : newer_pick[8:0];

  // The feature store registers the grant at the macro. This copy sits with
  // the lanes, which compare their word with it in the access cycle.
  wire bank_clk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (advance),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

  always @(posedge bank_clk or negedge rst_n)
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_addr <= 9'd0;
    end else begin
      grant_valid <= read;
      grant_addr <= addr;
    end

  // byte select per lane
  // The lanes' byte indexes are copied here a stage early, so that only read
  // data and bytes cross between the banks and the lanes in the cycle that
  // uses them.
  // A lane that asked another bank gets zero from this one, so the lane only
  // has to or the six bytes.
  reg [LANES*3-1:0] capture_index;
  reg [LANES*3-1:0] select_index;
  reg [LANES-1:0]   capture_on;
  reg [LANES-1:0]   select_on;

  always @(posedge bank_clk or negedge rst_n)
    if (!rst_n) begin
      capture_index <= {LANES*3{1'b0}};
      select_index <= {LANES*3{1'b0}};
      capture_on <= {LANES{1'b0}};
      select_on <= {LANES{1'b0}};
    end else begin
      capture_index <= lane_index;
      select_index <= capture_index;
      capture_on <= lane_select;
      select_on <= capture_on;
    end

  generate
    for (i = 0; i < LANES; i = i + 1) begin : lane
      assign capture_byte[8*i +: 8] = read_data[8*capture_index[3*i +: 3] +: 8] & {8{capture_on[i]}};
      assign select_byte[8*i +: 8] = read_data[8*select_index[3*i +: 3] +: 8] & {8{select_on[i]}};
    end
  endgenerate

endmodule
