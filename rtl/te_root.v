module te_root (
  input  [8:0]  base,
  input  [6:0]  column,
  input  [3:0]  ch,
  output [47:0] root
);

  wire [3:0] word;
  wire [5:0] bank0;
  wire [5:0] bank1;
  wire [5:0] bank2;
  wire [8:0] part0;
  wire [8:0] part1;
  wire [8:0] part2;

  assign word = column[6:3];

  fs_map u_map0 (
    .slot (5'd0),
    .wcol (word),
    .ch   (ch),
    .bank (bank0),
    .addr (part0)
  );

  fs_map u_map1 (
    .slot (5'd0),
    .wcol (word + 4'd1),
    .ch   (ch),
    .bank (bank1),
    .addr (part1)
  );

  fs_map u_map2 (
    .slot (5'd0),
    .wcol (word + 4'd2),
    .ch   (ch),
    .bank (bank2),
    .addr (part2)
  );

  // three words from the group's first column, byte offset last
  assign root = {bank2, base + part2, bank1, base + part1, bank0, base + part0, column[2:0]};

endmodule
