// West input register R0

module cfu_group_input (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [7:0]   map_valid,
    input  wire [39:0]  map_rd,
    input  wire [39:0]  map_rs1,
    input  wire [39:0]  map_rs2,
    input  wire [7:0]   map_use_rs1,
    input  wire [7:0]   map_use_rs2,
    input  wire [7:0]   map_write,
    input  wire [31:0]  map_class,
    input  wire [7:0]   map_branch,
    input  wire [7:0]   map_trap,
    input  wire [255:0] map_imm,
    output reg  [7:0]   grp_valid,
    output reg  [39:0]  grp_rd,
    output reg  [39:0]  grp_rs1,
    output reg  [39:0]  grp_rs2,
    output reg  [7:0]   grp_use_rs1,
    output reg  [7:0]   grp_use_rs2,
    output reg  [7:0]   grp_write,
    output reg  [31:0]  grp_class,
    output reg  [7:0]   grp_branch,
    output reg  [7:0]   grp_trap,
    output reg  [255:0] grp_imm
);

    // Sample the group
    always @(posedge clk) begin
        grp_valid <= rst_n ? map_valid : 8'd0;
        grp_rd <= map_rd;
        grp_rs1 <= map_rs1;
        grp_rs2 <= map_rs2;
        grp_use_rs1 <= map_use_rs1;
        grp_use_rs2 <= map_use_rs2;
        grp_write <= map_write;
        grp_class <= map_class;
        grp_branch <= map_branch;
        grp_trap <= map_trap;
        grp_imm <= map_imm;
    end

endmodule
