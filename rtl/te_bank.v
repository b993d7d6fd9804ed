module te_bank #(
  parameter LANES = 8
) (
  input  [LANES-1:0]   older_need,
  input  [LANES*9-1:0] older_addr,
  input  [LANES-1:0]   newer_need,
  input  [LANES*9-1:0] newer_addr,
  output               read,
  output [8:0]         addr
);

  // older slot in the low half
  localparam N = 2 * LANES;
  localparam DEPTH = (N <= 16) ? 4 : 5;
  localparam P = 1 << DEPTH;

  // lowest request wins
  wire [2*P-2:0]   valid;
  wire [9*(2*P-1)-1:0] pick;
  genvar i;

  generate
    for (i = 0; i < P; i = i + 1) begin : leaf
      if (i < LANES) begin : older
        assign valid[P-1+i] = older_need[i];
        assign pick[9*(P-1+i) +: 9] = older_addr[9*i +: 9];
      end else if (i < N) begin : newer
        assign valid[P-1+i] = newer_need[i-LANES];
        assign pick[9*(P-1+i) +: 9] = newer_addr[9*(i-LANES) +: 9];
      end else begin : pad
        assign valid[P-1+i] = 1'b0;
        assign pick[9*(P-1+i) +: 9] = 9'd0;
      end
    end
    for (i = P - 2; i >= 0; i = i - 1) begin : node
      assign valid[i] = valid[2*i+1] | valid[2*i+2];
      assign pick[9*i +: 9] = valid[2*i+1] ? pick[9*(2*i+1) +: 9] : pick[9*(2*i+2) +: 9];
    end
  endgenerate

  assign read = valid[0];
  assign addr = pick[8:0];

endmodule
