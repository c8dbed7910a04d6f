// Rename level stage

module cfu_level_stage #(
    parameter LEVEL        = 0,
    parameter WINDOW_DEPTH = 2,
    parameter FIRST_NET    = (LEVEL > 0) ? LEVEL - 1 : 0,
    parameter LAST_NET     = (LEVEL + WINDOW_DEPTH > 4) ? 3 : LEVEL + WINDOW_DEPTH - 1
) (
    input  wire                                    valid,
    input  wire                                    cand,
    input  wire [1:0]                              level,
    input  wire [3:0]                              op_class,
    input  wire [40:0]                             operand_a,
    input  wire [40:0]                             operand_b,
    input  wire [32:0]                             result_in,
    input  wire [264*(LAST_NET-FIRST_NET+1)-1:0]   lanes,
    output wire [40:0]                             operand_a_next,
    output wire [40:0]                             operand_b_next,
    output wire [32:0]                             result_next
);

    localparam NETS = LAST_NET - FIRST_NET + 1;
    localparam [1:0] LEVEL_CODE = LEVEL;

    wire [81:0] operands = {operand_b, operand_a};
    reg  [81:0] operands_next;

    reg         take;
    reg  [1:0]  pick_net;
    reg  [2:0]  pick_lane;
    reg  [32:0] picked;
    reg         hit;
    integer     q;
    integer     net;
    integer     lane;

    // Pick up pending operands from the network lanes
    always @* begin
        for (q = 0; q < 2; q = q + 1) begin
            take      = operands[41*q+40] & (operands[41*q+38 +: 2] == LEVEL_CODE);
            pick_net  = operands[41*q+36 +: 2];
            pick_lane = operands[41*q+33 +: 3];
            picked    = {33{~take}} & operands[41*q +: 33];
            for (net = 0; net < NETS; net = net + 1) begin
                for (lane = 0; lane < 8; lane = lane + 1) begin
                    hit    = take & ({30'd0, pick_net} == FIRST_NET + net) & ({29'd0, pick_lane} == lane);
                    picked = picked | ({33{hit}} & lanes[264*net+33*lane +: 33]);
                end
            end
            operands_next[41*q+40]    = operands[41*q+40] & ~take;
            operands_next[41*q+33 +: 7] = operands[41*q+33 +: 7];
            operands_next[41*q +: 33] = picked;
        end
    end

    assign operand_a_next = operands_next[40:0];
    assign operand_b_next = operands_next[81:41];

    // Execute when the slot's level is reached
    wire [31:0] alu_result;
    wire        alu_representable;

    cfu_rename_alu u_alu (
        .op_class      (op_class),
        .operand_a     (operands_next[31:0]),
        .operand_b     (operands_next[72:41]),
        .result        (alu_result),
        .representable (alu_representable)
    );

    wire execute = valid & cand & (level == LEVEL_CODE);
    wire folded  = execute & operands_next[32] & operands_next[73] & alu_representable;

    assign result_next = execute ? {folded, alu_result} : result_in;

endmodule
