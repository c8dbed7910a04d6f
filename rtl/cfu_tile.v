// Slot tile

module cfu_tile #(
    parameter WINDOW_DEPTH = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [2:0]   slot_id,
    input  wire         scan_enable,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,
    input  wire [3:0]   fold_enable,
    input  wire [7:0]   grp_valid,
    input  wire [39:0]  grp_rd,
    input  wire [39:0]  grp_rs1,
    input  wire [39:0]  grp_rs2,
    input  wire [7:0]   grp_use_rs1,
    input  wire [7:0]   grp_use_rs2,
    input  wire [7:0]   grp_write,
    input  wire [31:0]  grp_class,
    input  wire [31:0]  slot_imm,
    input  wire         slot_branch,
    input  wire         slot_trap,
    input  wire         flush,
    input  wire         restore_valid,
    input  wire [1:0]   restore_row,
    input  wire         restore_known,
    input  wire [31:0]  restore_value,
    output wire [32:0]  n0_out,
    output wire [32:0]  n1_out,
    output wire [32:0]  n2_out,
    output wire [32:0]  n3_out,
    input  wire [263:0] n0_in,
    input  wire [263:0] n1_in,
    input  wire [263:0] n2_in,
    input  wire [263:0] n3_in,
    output reg          out_valid,
    output reg          out_folded,
    output reg  [31:0]  out_value,
    output reg  [4:0]   out_rd,
    output reg  [4:0]   out_rs1,
    output reg  [4:0]   out_rs2,
    output reg          out_use_rs1,
    output reg          out_use_rs2,
    output reg          out_write,
    output reg  [3:0]   out_class,
    output reg          out_branch,
    output reg          out_trap,
    output reg  [31:0]  out_imm
);

    // Register every input from the top one cycle ahead of the lookup, which then has the whole
    // cycle. The tied slot number is registered too, so that no path starts at a constant. The tile runs one cycle behind the top's registers, so the east strip delays its own
    // flush and reset to match.
    reg         in_rst_n;
    reg  [2:0]  in_slot_id;
    reg  [3:0]  in_fold_enable;
    reg  [7:0]  in_grp_valid;
    reg  [39:0] in_grp_rd;
    reg  [39:0] in_grp_rs1;
    reg  [39:0] in_grp_rs2;
    reg  [7:0]  in_grp_use_rs1;
    reg  [7:0]  in_grp_use_rs2;
    reg  [7:0]  in_grp_write;
    reg  [31:0] in_grp_class;
    reg  [31:0] in_slot_imm;
    reg         in_slot_branch;
    reg         in_slot_trap;
    reg         in_flush;
    reg         in_restore_valid;
    reg  [1:0]  in_restore_row;
    reg         in_restore_known;
    reg  [31:0] in_restore_value;

    always @(posedge clk) begin
        in_rst_n         <= rst_n;
        in_slot_id       <= slot_id;
        in_fold_enable   <= fold_enable;
        in_grp_valid     <= grp_valid;
        in_grp_rd        <= grp_rd;
        in_grp_rs1       <= grp_rs1;
        in_grp_rs2       <= grp_rs2;
        in_grp_use_rs1   <= grp_use_rs1;
        in_grp_use_rs2   <= grp_use_rs2;
        in_grp_write     <= grp_write;
        in_grp_class     <= grp_class;
        in_slot_imm      <= slot_imm;
        in_slot_branch   <= slot_branch;
        in_slot_trap     <= slot_trap;
        in_flush         <= flush;
        in_restore_valid <= restore_valid;
        in_restore_row   <= restore_row;
        in_restore_known <= restore_known;
        in_restore_value <= restore_value;
    end

    // Tie the scan outputs low until the flow stitches the chains
    assign scan_out = 2'b00;

    wire keep = in_rst_n & ~in_flush;

    // Select the own slot's fields from the group
    wire        own_valid   = in_grp_valid[in_slot_id];
    wire [4:0]  own_rs1     = in_grp_rs1[5*in_slot_id +: 5];
    wire [4:0]  own_rs2     = in_grp_rs2[5*in_slot_id +: 5];
    wire [55:0] own_fields  = {in_grp_rd[5*in_slot_id +: 5],
                               own_rs1,
                               own_rs2,
                               in_grp_use_rs1[in_slot_id],
                               in_grp_use_rs2[in_slot_id],
                               in_grp_write[in_slot_id],
                               in_grp_class[4*in_slot_id +: 4],
                               in_slot_branch,
                               in_slot_trap,
                               in_slot_imm};

    // Writers of the last six groups, kept for the table write at distance 6
    reg  [47:0]                 hist_writer;
    reg  [239:0]                hist_rd;

    // Capture of the N3 lanes, with the restore row that rides along
    reg  [263:0]                capture_lanes;
    reg                         capture_restore;
    reg  [1:0]                  capture_row;

    // Lookups left with the table excluded after a recovery
    reg  [2:0]                  exclude_count;
    reg  [2:0]                  exclude_next;

    wire                        table_excluded = |exclude_count;

    // Map each register to its youngest writer in the window
    wire [7:0]  group_writer;
    wire [7:0]  group_cand;
    wire [15:0] group_level;
    wire [31:0] map_valid;
    wire [31:0] map_excluded;
    wire [95:0] map_ge;
    wire [31:0] map_forward;
    wire [63:0] map_plan_level;
    wire [63:0] map_plan_net;
    wire [95:0] map_slot;
    wire [31:0] map_from_n3;
    wire [31:0] map_from_capture;

    cfu_writer_map #(
        .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_map (
        .clk                 (clk),
        .keep                (keep),
        .table_excluded_next (|exclude_next),
        .write_valid         (group_writer),
        .write_rd            (in_grp_rd),
        .write_cand          (group_cand),
        .write_level         (group_level),
        .map_valid           (map_valid),
        .map_excluded        (map_excluded),
        .map_ge              (map_ge),
        .map_forward         (map_forward),
        .map_plan_level      (map_plan_level),
        .map_plan_net        (map_plan_net),
        .map_slot            (map_slot),
        .map_from_n3         (map_from_n3),
        .map_from_capture    (map_from_capture)
    );

    // Look up the group
    wire [40:0]                lookup_operand_a;
    wire [40:0]                lookup_operand_b;
    wire                       lookup_take_a;
    wire                       lookup_take_b;
    wire                       lookup_chain_a;
    wire                       lookup_chain_b;
    wire [8*WINDOW_DEPTH-1:0]  lookup_select_a;
    wire [8*WINDOW_DEPTH-1:0]  lookup_select_b;
    wire [32:0]                table_entry_a;
    wire [32:0]                table_entry_b;

    cfu_lookup #(
        .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_lookup (
        .slot_id          (in_slot_id),
        .fold_enable      (in_fold_enable),
        .grp_valid        (in_grp_valid),
        .grp_rd           (in_grp_rd),
        .grp_rs1          (in_grp_rs1),
        .grp_rs2          (in_grp_rs2),
        .grp_use_rs1      (in_grp_use_rs1),
        .grp_use_rs2      (in_grp_use_rs2),
        .grp_write        (in_grp_write),
        .grp_class        (in_grp_class),
        .slot_imm         (in_slot_imm),
        .map_valid        (map_valid),
        .map_excluded     (map_excluded),
        .map_ge           (map_ge),
        .map_forward      (map_forward),
        .map_plan_level   (map_plan_level),
        .map_plan_net     (map_plan_net),
        .map_slot         (map_slot),
        .map_from_n3      (map_from_n3),
        .map_from_capture (map_from_capture),
        .n3_in            (n3_in),
        .capture_lanes    (capture_lanes),
        .table_entry_a    (table_entry_a),
        .table_entry_b    (table_entry_b),
        .group_writer     (group_writer),
        .group_cand       (group_cand),
        .group_level      (group_level),
        .own_operand_a    (lookup_operand_a),
        .own_operand_b    (lookup_operand_b),
        .own_take_a       (lookup_take_a),
        .own_take_b       (lookup_take_b),
        .own_chain_a      (lookup_chain_a),
        .own_chain_b      (lookup_chain_b),
        .own_select_a     (lookup_select_a),
        .own_select_b     (lookup_select_b)
    );

    // Known-value table, written from the capture register
    cfu_known_table u_table (
        .clk             (clk),
        .rst_n           (in_rst_n),
        .scan_enable     (scan_enable),
        .flush           (in_flush),
        .capture_lanes   (capture_lanes),
        .capture_restore (capture_restore),
        .capture_row     (capture_row),
        .writer_valid    (hist_writer[47:40]),
        .writer_rd       (hist_rd[239:200]),
        .read_reg_a      (own_rs1),
        .read_reg_b      (own_rs2),
        .read_entry_a    (table_entry_a),
        .read_entry_b    (table_entry_b)
    );

    // Shift the history, dropping every group on a flush
    always @(posedge clk) begin
        hist_writer <= keep ? {hist_writer[39:0], group_writer} : 48'd0;
        hist_rd     <= {hist_rd[199:0], in_grp_rd};
    end

    // Count the lookups that follow a flush
    always @* begin
        if (!in_rst_n)
            exclude_next = 3'd0;
        else if (in_flush)
            exclude_next = 3'd6;
        else if (table_excluded)
            exclude_next = exclude_count - 3'd1;
        else
            exclude_next = exclude_count;
    end

    always @(posedge clk)
        exclude_count <= exclude_next;

    // Width of the one-hot pick select at each level, one bit for each lane of each network read
    function integer select_width;
        input integer level;
        begin
            select_width = 8 * (((level + WINDOW_DEPTH > 4) ? 3 : level + WINDOW_DEPTH - 1) - ((level > 0) ? level - 1 : 0) + 1);
        end
    endfunction

    function integer select_base;
        input integer level;
        integer below;
        begin
            select_base = 0;
            for (below = 0; below < level; below = below + 1)
                select_base = select_base + select_width(below);
        end
    endfunction

    localparam SELECT_BITS = select_base(4);

    // Stage registers, each vector indexed by stage number, the selects by level
    wire [5:1]              valid_q;
    wire [4:1]              cand_q;
    wire [9:2]              level_q;
    wire [204:41]           operand_a_q;
    wire [204:41]           operand_b_q;
    wire [3:0]              take_a_q;
    wire [3:0]              take_b_q;
    wire [SELECT_BITS-1:0]  select_a_q;
    wire [SELECT_BITS-1:0]  select_b_q;
    wire [197:66]           result_q;
    wire [335:56]           fields_q;

    // Load R1 from the lookup, with the whole group's levels and candidate bits
    reg                       r1_valid;
    reg  [7:0]                r1_group_cand;
    reg  [15:0]               r1_group_level;
    reg  [40:0]               r1_operand_a;
    reg  [40:0]               r1_operand_b;
    reg                       r1_take_a;
    reg                       r1_take_b;
    reg                       r1_chain_a;
    reg                       r1_chain_b;
    reg  [8*WINDOW_DEPTH-1:0] r1_select_a;
    reg  [8*WINDOW_DEPTH-1:0] r1_select_b;
    reg  [55:0]               r1_fields;

    always @(posedge clk) begin
        r1_valid       <= keep & own_valid;
        r1_group_cand  <= group_cand;
        r1_group_level <= group_level;
        r1_operand_a   <= lookup_operand_a;
        r1_operand_b   <= lookup_operand_b;
        r1_take_a      <= lookup_take_a;
        r1_take_b      <= lookup_take_b;
        r1_chain_a     <= lookup_chain_a;
        r1_chain_b     <= lookup_chain_b;
        r1_select_a    <= lookup_select_a;
        r1_select_b    <= lookup_select_b;
        r1_fields      <= own_fields;
    end

    // Pick the own slot's level and candidacy, and the levels of in-group writers, after R1. Reading
    // in_slot_id here relies on it being tied.
    wire [1:0] chain_level_a = r1_group_level[2*r1_operand_a[35:33] +: 2];
    wire [1:0] chain_level_b = r1_group_level[2*r1_operand_b[35:33] +: 2];

    assign valid_q[1]                     = r1_valid;
    assign cand_q[1]                      = r1_group_cand[in_slot_id];
    assign level_q[3:2]                   = r1_group_level[2*in_slot_id +: 2];

    // Plan an in-group operand at its writer's level plus one, on the network of that level
    assign operand_a_q[81:41]             = {r1_operand_a[40],
                                             r1_chain_a ? {chain_level_a + 2'd1, chain_level_a} : r1_operand_a[39:36],
                                             r1_operand_a[35:0]};
    assign operand_b_q[81:41]             = {r1_operand_b[40],
                                             r1_chain_b ? {chain_level_b + 2'd1, chain_level_b} : r1_operand_b[39:36],
                                             r1_operand_b[35:0]};
    assign take_a_q[0]                    = r1_take_a;
    assign take_b_q[0]                    = r1_take_b;
    assign select_a_q[8*WINDOW_DEPTH-1:0] = r1_select_a;
    assign select_b_q[8*WINDOW_DEPTH-1:0] = r1_select_b;
    assign fields_q[111:56]               = r1_fields;

    wire [1055:0] network_in = {n3_in, n2_in, n1_in, n0_in};

    genvar level;
    generate
        for (level = 0; level < 4; level = level + 1) begin : g_level
            localparam STAGE     = level + 1;
            localparam FIRST_NET = (level > 0) ? level - 1 : 0;
            localparam LAST_NET  = (level + WINDOW_DEPTH > 4) ? 3 : level + WINDOW_DEPTH - 1;
            localparam NETS      = LAST_NET - FIRST_NET + 1;
            localparam SELECT_AT = select_base(level);

            wire [32:0] result_in;
            wire [40:0] operand_a_next;
            wire [40:0] operand_b_next;
            wire [32:0] result_next;

            if (level == 0) begin : g_first
                assign result_in = 33'd0;
            end else begin : g_later
                assign result_in = result_q[33*STAGE +: 33];
            end

            // Execute level L for the group in stage L + 1
            cfu_level_stage #(
                .LEVEL        (level),
                .WINDOW_DEPTH (WINDOW_DEPTH)
            ) u_stage (
                .keep           (keep),
                .valid          (valid_q[STAGE]),
                .cand           (cand_q[STAGE]),
                .level          (level_q[2*STAGE +: 2]),
                .op_class       (fields_q[56*STAGE+34 +: 4]),
                .operand_a      (operand_a_q[41*STAGE +: 41]),
                .operand_b      (operand_b_q[41*STAGE +: 41]),
                .take_a         (take_a_q[level]),
                .take_b         (take_b_q[level]),
                .select_a       (select_a_q[SELECT_AT +: 8*NETS]),
                .select_b       (select_b_q[SELECT_AT +: 8*NETS]),
                .result_in      (result_in),
                .lanes          (network_in[264*FIRST_NET +: 264*NETS]),
                .operand_a_next (operand_a_next),
                .operand_b_next (operand_b_next),
                .result_next    (result_next)
            );

            reg         valid_r;
            reg  [32:0] result_r;
            reg  [55:0] fields_r;

            if (level < 3) begin : g_execute
                localparam NEXT_AT    = select_base(level + 1);
                localparam NEXT_WIDTH = select_width(level + 1);

                wire                  take_a_next;
                wire                  take_b_next;
                wire [NEXT_WIDTH-1:0] select_a_next;
                wire [NEXT_WIDTH-1:0] select_b_next;

                // Decode the next level's picks from the registered plans
                cfu_pick_select #(
                    .LEVEL        (level + 1),
                    .WINDOW_DEPTH (WINDOW_DEPTH)
                ) u_pick_a (
                    .plan    (operand_a_next[40:33]),
                    .take    (take_a_next),
                    .select  (select_a_next)
                );

                cfu_pick_select #(
                    .LEVEL        (level + 1),
                    .WINDOW_DEPTH (WINDOW_DEPTH)
                ) u_pick_b (
                    .plan    (operand_b_next[40:33]),
                    .take    (take_b_next),
                    .select  (select_b_next)
                );

                reg                   cand_r;
                reg  [1:0]            level_r;
                reg  [40:0]           operand_a_r;
                reg  [40:0]           operand_b_r;
                reg                   take_a_r;
                reg                   take_b_r;
                reg  [NEXT_WIDTH-1:0] select_a_r;
                reg  [NEXT_WIDTH-1:0] select_b_r;

                always @(posedge clk) begin
                    valid_r        <= keep & valid_q[STAGE];
                    cand_r         <= cand_q[STAGE];
                    level_r        <= level_q[2*STAGE +: 2];
                    operand_a_r    <= operand_a_next;
                    operand_b_r    <= operand_b_next;
                    take_a_r       <= take_a_next;
                    take_b_r       <= take_b_next;
                    select_a_r     <= select_a_next;
                    select_b_r     <= select_b_next;
                    result_r       <= result_next;
                    fields_r       <= fields_q[56*STAGE +: 56];
                end

                assign cand_q[STAGE+1]                  = cand_r;
                assign level_q[2*STAGE+2 +: 2]          = level_r;
                assign operand_a_q[41*STAGE+41 +: 41]   = operand_a_r;
                assign operand_b_q[41*STAGE+41 +: 41]   = operand_b_r;
                assign take_a_q[level+1]                = take_a_r;
                assign take_b_q[level+1]                = take_b_r;
                assign select_a_q[NEXT_AT +: NEXT_WIDTH]  = select_a_r;
                assign select_b_q[NEXT_AT +: NEXT_WIDTH]  = select_b_r;
            end else begin : g_restore
                reg         restore_pending;
                reg  [1:0]  restore_pending_row;

                // Load R5 with the restore entry in place of the level 3 result
                always @(posedge clk) begin
                    valid_r  <= keep & valid_q[STAGE];
                    fields_r <= fields_q[56*STAGE +: 56];
                    if (in_restore_valid) begin
                        result_r[32]   <= in_rst_n & in_restore_known;
                        result_r[31:0] <= in_restore_value;
                    end else begin
                        result_r <= result_next;
                    end
                    restore_pending     <= in_rst_n & in_restore_valid;
                    restore_pending_row <= in_restore_row;
                end

                // Capture every N3 lane for the table write in the next cycle
                always @(posedge clk) begin
                    capture_lanes   <= n3_in;
                    capture_restore <= in_rst_n & restore_pending;
                    capture_row     <= restore_pending_row;
                end
            end

            assign valid_q[STAGE+1]               = valid_r;
            assign result_q[33*STAGE+33 +: 33]    = result_r;
            assign fields_q[56*STAGE+56 +: 56]    = fields_r;
        end
    endgenerate

    // Drive the own lane of each network
    assign n0_out = result_q[98:66];
    assign n1_out = result_q[131:99];
    assign n2_out = result_q[164:132];
    assign n3_out = result_q[197:165];

    // Register the slot's outcome
    wire        leave_valid  = keep & valid_q[5];
    wire        leave_folded = leave_valid & result_q[197];
    wire [55:0] leave_fields = fields_q[335:280];

    always @(posedge clk) begin
        out_valid   <= leave_valid;
        out_folded  <= leave_folded;
        out_value   <= {32{leave_folded}} & result_q[196:165];
        out_rd      <= leave_fields[55:51];
        out_rs1     <= leave_fields[50:46];
        out_rs2     <= leave_fields[45:41];
        out_use_rs1 <= leave_fields[40];
        out_use_rs2 <= leave_fields[39];
        out_write   <= leave_fields[38];
        out_class   <= leave_fields[37:34];
        out_branch  <= leave_fields[33];
        out_trap    <= leave_fields[32];
        out_imm     <= leave_fields[31:0];
    end

endmodule
