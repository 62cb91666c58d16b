// Lowest set bit of a 256-bit map, as index and one-hot
module ccf_labeler_lowest (
  input  logic [255:0] bits,
  output logic         found,
  output logic [7:0]   index,
  output logic [255:0] onehot
);

  logic [15:0] group_any;
  logic [3:0]  group_index [16];
  logic [15:0] group_onehot [16];
  logic [3:0]  first_group;
  logic [15:0] first_group_onehot;

  // lowest bit inside each group of 16
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[g*16 +: 16];
      group_index[g] = 4'd0;
      group_onehot[g] = 16'd0;
      for (int j = 15; j >= 0; j--) begin
        if (bits[g*16 + j]) begin
          group_index[g] = 4'(j);
          group_onehot[g] = 16'd1 << j;
        end
      end
    end
  end

  // lowest group
  always_comb begin
    first_group = 4'd0;
    first_group_onehot = 16'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 4'(g);
        first_group_onehot = 16'd1 << g;
      end
    end
  end

  assign found = |group_any;
  assign index = {first_group, group_index[first_group]};

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      onehot[g*16 +: 16] = first_group_onehot[g] ? group_onehot[g] : 16'd0;
    end
  end

endmodule
