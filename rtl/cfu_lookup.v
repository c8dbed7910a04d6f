// Rename-group lookup

module cfu_lookup #(
    parameter WINDOW_DEPTH = 2
) (
    input  wire [2:0]                  slot_id,
    input  wire [3:0]                  fold_enable,
    input  wire                        table_excluded,
    input  wire [7:0]                  grp_valid,
    input  wire [39:0]                 grp_rd,
    input  wire [39:0]                 grp_rs1,
    input  wire [39:0]                 grp_rs2,
    input  wire [7:0]                  grp_use_rs1,
    input  wire [7:0]                  grp_use_rs2,
    input  wire [7:0]                  grp_write,
    input  wire [31:0]                 grp_class,
    input  wire [31:0]                 slot_imm,
    input  wire [47:0]                 hist_writer,
    input  wire [239:0]                hist_rd,
    input  wire [47:0]                 hist_cand,
    input  wire [16*WINDOW_DEPTH-1:0]  hist_level,
    input  wire [263:0]                n3_in,
    input  wire [263:0]                capture_lanes,
    input  wire [32:0]                 table_entry_a,
    input  wire [32:0]                 table_entry_b,
    output wire [7:0]                  group_writer,
    output wire [7:0]                  group_cand,
    output wire [15:0]                 group_level,
    output wire                        own_cand,
    output wire [1:0]                  own_level,
    output wire [40:0]                 own_operand_a,
    output wire [40:0]                 own_operand_b
);

    // Decode the group's writers, classes and sources
    reg [7:0]  writer;
    reg [7:0]  class_enabled;
    reg [79:0] source_rs;
    reg [15:0] source_used;
    integer    slot;

    always @* begin
        for (slot = 0; slot < 8; slot = slot + 1) begin
            writer[slot] = grp_valid[slot] & grp_write[slot] & (|grp_rd[5*slot +: 5]);
            case (grp_class[4*slot +: 4])
                4'd1, 4'd2, 4'd9, 4'd10:               class_enabled[slot] = fold_enable[0];
                4'd3, 4'd4, 4'd5, 4'd11, 4'd12, 4'd13: class_enabled[slot] = fold_enable[1];
                4'd6, 4'd7, 4'd8:                      class_enabled[slot] = fold_enable[2];
                default:                               class_enabled[slot] = 1'b0;
            endcase
            source_rs[10*slot +: 5]   = grp_rs1[5*slot +: 5];
            source_rs[10*slot+5 +: 5] = grp_rs2[5*slot +: 5];
            source_used[2*slot]       = grp_use_rs1[slot] & (|grp_rs1[5*slot +: 5]);
            source_used[2*slot+1]     = grp_use_rs2[slot] & (|grp_rs2[5*slot +: 5]);
        end
    end

    assign group_writer = writer;

    // Search the group, then the window, for each source's youngest writer
    reg [127:0] group_match;
    reg [127:0] group_select;
    reg [15:0]  has_group;
    reg [767:0] window_match;
    reg [95:0]  distance_match;
    reg [767:0] window_select;
    reg [15:0]  table_select;
    reg         younger;
    reg         nearer;
    integer     src;
    integer     j;
    integer     k;
    integer     d;
    integer     e;

    always @* begin
        for (src = 0; src < 16; src = src + 1) begin
            for (j = 0; j < 8; j = j + 1)
                group_match[8*src+j] = (j < src / 2) & source_used[src] & writer[j] & (grp_rd[5*j +: 5] == source_rs[5*src +: 5]);
            for (j = 0; j < 8; j = j + 1) begin
                younger = 1'b0;
                for (k = j + 1; k < 8; k = k + 1)
                    younger = younger | group_match[8*src+k];
                group_select[8*src+j] = group_match[8*src+j] & ~younger;
            end
            has_group[src] = |group_match[8*src +: 8];

            for (e = 0; e < 48; e = e + 1)
                window_match[48*src+e] = source_used[src] & hist_writer[e] & (hist_rd[5*e +: 5] == source_rs[5*src +: 5]);
            for (d = 0; d < 6; d = d + 1)
                distance_match[6*src+d] = |window_match[48*src+8*d +: 8];
            nearer = has_group[src];
            for (d = 0; d < 6; d = d + 1) begin
                for (j = 0; j < 8; j = j + 1) begin
                    younger = 1'b0;
                    for (k = j + 1; k < 8; k = k + 1)
                        younger = younger | window_match[48*src+8*d+k];
                    window_select[48*src+8*d+j] = window_match[48*src+8*d+j] & ~younger & ~nearer;
                end
                nearer = nearer | distance_match[6*src+d];
            end
            table_select[src] = source_used[src] & ~nearer;
        end
    end

    // Grade each window entry by distance, candidate bit and level
    wire [95:0] level_padded = {{(96-16*WINDOW_DEPTH){1'b0}}, hist_level};
    reg  [47:0]  entry_forward;
    reg  [47:0]  entry_excluded;
    reg  [143:0] entry_ge;
    reg  [335:0] entry_plan;
    reg  [1:0]   writer_level;
    reg  [1:0]   plan_level;
    reg  [1:0]   plan_net;
    integer      entry;
    integer      distance;
    integer      bound;

    always @* begin
        for (entry = 0; entry < 48; entry = entry + 1) begin
            distance              = entry / 8;
            writer_level          = level_padded[2*entry +: 2];
            entry_forward[entry]  = (distance < WINDOW_DEPTH);
            entry_excluded[entry] = ((distance >= WINDOW_DEPTH) & (distance < 4)) | ~hist_cand[entry];
            for (bound = 1; bound < 4; bound = bound + 1)
                entry_ge[48*(bound-1)+entry] = (distance < WINDOW_DEPTH) & ({30'd0, writer_level} >= bound + distance);
            plan_level = 2'd0;
            plan_net   = 2'd0;
            if ({30'd0, writer_level} > distance) begin
                plan_level = writer_level - distance[1:0];
                plan_net   = writer_level;
            end else begin
                plan_net   = distance[1:0];
            end
            entry_plan[7*entry +: 7] = (distance < WINDOW_DEPTH) ? {plan_level, plan_net, entry[2:0]} : 7'd0;
        end
    end

    // Bound and exclude each source
    reg [15:0] source_excluded;
    reg [47:0] source_ge;
    integer    source;
    integer    step;

    always @* begin
        for (source = 0; source < 16; source = source + 1) begin
            source_excluded[source] = (has_group[source] & ~fold_enable[3])
                                    | (table_select[source] & table_excluded)
                                    | (|(window_select[48*source +: 48] & entry_excluded));
            for (step = 0; step < 3; step = step + 1)
                source_ge[3*source+step] = |(window_select[48*source +: 48] & entry_ge[48*step +: 48]);
        end
    end

    // Chain levels through the group, one thermometer rung per level
    reg [7:0]  bad;
    reg [23:0] floor_ge;
    reg [63:0] edges;
    reg [7:0]  ge1;
    reg [7:0]  ge2;
    reg [7:0]  ge3;
    reg [7:0]  ge4;
    integer    reader;
    integer    rung;

    always @* begin
        for (reader = 0; reader < 8; reader = reader + 1) begin
            bad[reader] = ~grp_valid[reader] | ~class_enabled[reader] | source_excluded[2*reader] | source_excluded[2*reader+1];
            for (rung = 0; rung < 3; rung = rung + 1)
                floor_ge[3*reader+rung] = bad[reader] | source_ge[6*reader+rung] | source_ge[6*reader+3+rung];
            edges[8*reader +: 8] = group_select[16*reader +: 8] | group_select[16*reader+8 +: 8];
        end
        for (reader = 0; reader < 8; reader = reader + 1)
            ge1[reader] = floor_ge[3*reader] | (|edges[8*reader +: 8]);
        for (reader = 0; reader < 8; reader = reader + 1)
            ge2[reader] = floor_ge[3*reader+1] | (|(edges[8*reader +: 8] & ge1));
        for (reader = 0; reader < 8; reader = reader + 1)
            ge3[reader] = floor_ge[3*reader+2] | (|(edges[8*reader +: 8] & ge2));
        for (reader = 0; reader < 8; reader = reader + 1)
            ge4[reader] = bad[reader] | (|(edges[8*reader +: 8] & ge3));
    end

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_slot
            assign group_cand[g]          = ~ge4[g];
            assign group_level[2*g +: 2]  = {ge2[g], ge3[g] | (ge1[g] & ~ge2[g])};
        end
    endgenerate

    assign own_cand  = group_cand[slot_id];
    assign own_level = group_level[2*slot_id +: 2];

    // Plan the own slot's operands
    reg [81:0] own_operands;
    reg [7:0]  own_group;
    reg [47:0] own_window;
    reg        own_table;
    reg        own_constant;
    reg [31:0] constant_value;
    reg [32:0] ready;
    reg        pending;
    reg [6:0]  plan;
    integer    q;
    integer    own_src;
    integer    lane;
    integer    position;

    always @* begin
        for (q = 0; q < 2; q = q + 1) begin
            own_src      = 2 * slot_id + q;
            own_group    = group_select[8*own_src +: 8];
            own_window   = window_select[48*own_src +: 48];
            own_table    = table_select[own_src];
            own_constant = ~source_used[own_src];

            constant_value = 32'd0;
            if (q == 1 && !grp_use_rs2[slot_id])
                constant_value = slot_imm;

            ready = {33{own_constant}} & {1'b1, constant_value};
            if (q == 0)
                ready = ready | ({33{own_table}} & table_entry_a);
            else
                ready = ready | ({33{own_table}} & table_entry_b);
            for (lane = 0; lane < 8; lane = lane + 1) begin
                ready = ready | ({33{own_window[32+lane]}} & n3_in[33*lane +: 33]);
                ready = ready | ({33{own_window[40+lane]}} & capture_lanes[33*lane +: 33]);
            end

            pending = (|own_group) | (|(own_window & entry_forward));
            plan    = 7'd0;
            for (lane = 0; lane < 8; lane = lane + 1)
                plan = plan | ({7{own_group[lane]}} & {group_level[2*lane +: 2] + 2'd1, group_level[2*lane +: 2], lane[2:0]});
            for (position = 0; position < 48; position = position + 1)
                plan = plan | ({7{own_window[position]}} & entry_plan[7*position +: 7]);

            own_operands[41*q +: 41] = {pending, plan, ready};
        end
    end

    assign own_operand_a = own_operands[40:0];
    assign own_operand_b = own_operands[81:41];

endmodule
