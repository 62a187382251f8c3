// -----------------------------------------------------------------------------
// mud_corner_turn.sv
// Antenna beats to lane RE vectors
// -----------------------------------------------------------------------------

module mud_corner_turn #(
    parameter int LANES = 2
) (
    input  logic                       clk,
    input  logic                       rst,
    input  logic                       scan_en,

    input  logic                       beat_valid,
    input  logic [191:0]               beat_data,
    input  logic [1:0]                 beat_pass,
    input  logic [3:0]                 beat_symbol,
    input  logic [1:0]                 beat_group,
    input  logic [1:0]                 beat_antenna,
    input  logic                       beat_half,

    input  logic [1:0]                 pass,
    input  logic                       subframe_start,
    input  logic                       detect_done,
    input  logic [1:0]                 ncand,
    input  logic [6:0]                 wk_count,
    input  logic [1:0]                 wk_start,
    input  logic [2:0]                 wk_vshift,
    input  logic [1:0]                 wk_crs,
    input  logic [6:0]                 fit_stored0,
    input  logic [6:0]                 fit_stored1,

    output logic                       lane_est_req,
    output logic                       lane_est_cand,
    output logic [7:0]                 lane_est_addr,
    input  logic [127:0]               est_rdata0,
    input  logic [127:0]               est_rdata1,
    output logic                       block_est_ready,

    output logic                       lane_run,
    output logic                       ahead_load1,
    output logic                       ahead_load2,
    output logic                       issue_load,
    output logic [LANES-1:0][3:0]      ahead_k,
    output logic [127:0]               ahead_slope,
    output logic [127:0]               ahead_amplitude,

    output logic                       issue_valid,
    output logic [LANES-1:0][95:0]     issue_re,
    output logic                       issue_prb,
    output logic                       issue_first,
    output logic                       issue_end,
    output logic [LANES-1:0]           issue_count
);

    // Items per beat group, and the fewest cycles between two data beats
    localparam int ITEMS   = 8 / LANES;
    localparam int SPACING = 3 - LANES;

    // -------------------------------------------------------------------------
    // Counted REs of a symbol
    // -------------------------------------------------------------------------

    function automatic logic [11:0] count_mask(
        input logic [3:0] symbol,
        input logic [1:0] start,
        input logic [2:0] vshift,
        input logic [1:0] crs
    );
        logic [11:0] mask;
        logic        dmrs_symbol;
        logic        crs_one_a;
        logic        crs_one_b;
        logic        crs_two;
        logic        crs_four;
        logic [2:0]  shift_mod3;
        logic [2:0]  shift_opposite;
        dmrs_symbol    = (symbol == 4'd5) | (symbol == 4'd6) | (symbol == 4'd12) | (symbol == 4'd13);
        crs_one_a      = (symbol == 4'd0) | (symbol == 4'd7);
        crs_one_b      = (symbol == 4'd4) | (symbol == 4'd11);
        crs_two        = crs_one_a | crs_one_b;
        crs_four       = crs_two | (symbol == 4'd1) | (symbol == 4'd8);
        shift_mod3     = (vshift >= 3'd3) ? vshift - 3'd3 : vshift;
        shift_opposite = (vshift >= 3'd3) ? vshift - 3'd3 : vshift + 3'd3;
        for (int k = 0; k < 12; k++) begin
            mask[k] = {2'd0, symbol} >= {4'd0, start};
            if (dmrs_symbol && (k == 1 || k == 6 || k == 11)) begin
                mask[k] = 1'b0;
            end
            case (crs)
                2'd0: begin
                    if (crs_one_a && 3'(k % 6) == vshift) begin
                        mask[k] = 1'b0;
                    end
                    if (crs_one_b && 3'(k % 6) == shift_opposite) begin
                        mask[k] = 1'b0;
                    end
                end
                2'd1: begin
                    if (crs_two && 3'(k % 3) == shift_mod3) begin
                        mask[k] = 1'b0;
                    end
                end
                default: begin
                    if (crs_four && 3'(k % 3) == shift_mod3) begin
                        mask[k] = 1'b0;
                    end
                end
            endcase
        end
        return mask;
    endfunction

    // -------------------------------------------------------------------------
    // Subframe state
    // -------------------------------------------------------------------------

    logic       known;
    logic       cand_active;
    logic [5:0] last_block;
    logic       single_last;

    always_ff @(posedge clk) begin
        if (rst || subframe_start) begin
            known <= 1'b0;
        end else if (detect_done) begin
            known <= 1'b1;
        end
    end

    assign cand_active = known & (ncand != 2'd0);
    assign last_block  = 6'((wk_count - 7'd1) >> 1);
    assign single_last = wk_count[0];

    // -------------------------------------------------------------------------
    // Clock gates
    // -------------------------------------------------------------------------

    logic [2:0]      collect_clk;
    logic [2:0]      collect_enable;
    logic            bank_clk;
    logic            issue_clk;
    logic [1:0][3:0] word_clk;
    logic [1:0][3:0] word_enable;
    logic            data_beat;
    logic            group_start;

    assign data_beat   = beat_valid & (beat_pass >= 2'd2);
    assign group_start = data_beat & (beat_antenna == 2'd3);

    for (genvar a = 0; a < 3; a++) begin : g_collect_gate
        assign collect_enable[a] = data_beat & cand_active & (beat_antenna == 2'(a));

        mud_clock_gate u_collect_gate (
            .clk     (clk),
            .en      (collect_enable[a]),
            .rst     (rst),
            .scan_en (scan_en),
            .gclk    (collect_clk[a])
        );
    end

    mud_clock_gate u_bank_gate (
        .clk     (clk),
        .en      (group_start & cand_active),
        .rst     (rst),
        .scan_en (scan_en),
        .gclk    (bank_clk)
    );

    mud_clock_gate u_issue_gate (
        .clk     (clk),
        .en      (issue_load & cand_active),
        .rst     (rst),
        .scan_en (scan_en),
        .gclk    (issue_clk)
    );

    for (genvar h = 0; h < 2; h++) begin : g_word_half
        for (genvar w = 0; w < 4; w++) begin : g_word_gate
            mud_clock_gate u_word_gate (
                .clk     (clk),
                .en      (word_enable[h][w]),
                .rst     (rst),
                .scan_en (scan_en),
                .gclk    (word_clk[h][w])
            );
        end
    end

    // -------------------------------------------------------------------------
    // Antenna collection
    // -------------------------------------------------------------------------

    // The collection, bank and issue registers hold the complement of the REs.
    // The library flop has only an inverted output, so the multiplexers and
    // the issue port then take it without an inverter per bit.
    logic [2:0][191:0] collect;

    for (genvar a = 0; a < 3; a++) begin : g_collect
        logic [191:0] beat_copy_n;

        always_ff @(posedge collect_clk[a]) begin
            beat_copy_n <= ~beat_data;
        end

        assign collect[a] = ~beat_copy_n;
    end

    // -------------------------------------------------------------------------
    // Group issue
    // -------------------------------------------------------------------------

    logic       issuing;
    logic [2:0] item_next;
    logic [2:0] item;
    logic [3:0] issue_symbol;
    logic [1:0] issue_group;
    logic       issue_half;
    logic [3:0] symbol_now;
    logic [1:0] group_now;
    logic       half_now;

    assign issue_load = group_start | issuing;
    assign item       = group_start ? 3'd0 : item_next;
    assign symbol_now = group_start ? beat_symbol : issue_symbol;
    assign group_now  = group_start ? beat_group : issue_group;
    assign half_now   = group_start ? beat_half : issue_half;

    always_ff @(posedge clk) begin
        if (rst) begin
            issuing   <= 1'b0;
            item_next <= 3'd0;
        end else if (issue_load) begin
            issuing   <= (item != 3'(ITEMS - 1));
            item_next <= item + 3'd1;
        end
        if (group_start) begin
            issue_symbol <= beat_symbol;
            issue_group  <= beat_group;
            issue_half   <= beat_half;
        end
    end

    // A subcarrier is read from the collection while the next group cannot yet
    // have overwritten it, and from the bank after that. The antenna-3 beat is
    // read from the RE input register until the next beat can arrive.
    logic [3:0][7:0][23:0] source;

    for (genvar a = 0; a < 4; a++) begin : g_source
        for (genvar j = 0; j < 8; j++) begin : g_subcarrier
            localparam int ITEM  = j / LANES;
            localparam int LIMIT = (a < 3) ? SPACING * (a + 1) : SPACING - 1;

            if (ITEM <= LIMIT) begin : g_live
                if (a < 3) begin : g_collected
                    assign source[a][j] = collect[a][24 * j +: 24];
                end else begin : g_register
                    assign source[a][j] = beat_data[24 * j +: 24];
                end
            end else begin : g_bank
                logic [23:0] bank_n;

                if (a < 3) begin : g_collected
                    always_ff @(posedge bank_clk) begin
                        bank_n <= ~collect[a][24 * j +: 24];
                    end
                end else begin : g_register
                    always_ff @(posedge bank_clk) begin
                        bank_n <= ~beat_data[24 * j +: 24];
                    end
                end

                assign source[a][j] = ~bank_n;
            end
        end
    end

    logic [11:0]      mask_now;
    logic [4:0]       item_offset;
    logic             item_prb;
    logic [LANES-1:0] count_now;
    logic             first_now;
    logic             end_now;

    always_comb begin
        mask_now    = count_mask(symbol_now, wk_start, wk_vshift, wk_crs);
        item_offset = {group_now, 3'd0} + 5'(LANES * item);
        item_prb    = item_offset >= 5'd12;
        for (int l = 0; l < LANES; l++) begin
            logic [4:0] subcarrier;
            logic [3:0] k;
            subcarrier   = item_offset + 5'(l);
            k            = 4'(item_prb ? subcarrier - 5'd12 : subcarrier);
            count_now[l] = mask_now[k] & ~(half_now & (item_offset[2:0] + 3'(l) >= 3'd4));
        end
        first_now = (symbol_now == 4'd0) & ((item_offset == 5'd0) | (item_offset == 5'd12));
        end_now   = (symbol_now == 4'd13)
                  & ((item_offset == 5'(12 - LANES)) | (item_offset == 5'(24 - LANES)));
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
        end else begin
            issue_valid <= issue_load;
        end
        issue_prb   <= item_prb;
        issue_first <= first_now;
        issue_end   <= end_now;
        issue_count <= count_now;
    end

    logic [LANES-1:0][95:0] issue_re_n;

    always_ff @(posedge issue_clk) begin
        for (int l = 0; l < LANES; l++) begin
            for (int a = 0; a < 4; a++) begin
                issue_re_n[l][24 * a +: 24] <= ~source[a][LANES * item + l];
            end
        end
    end

    assign issue_re = ~issue_re_n;

    // -------------------------------------------------------------------------
    // Estimate words of two blocks
    // -------------------------------------------------------------------------

    // Word w of half h: 0 A of PRB 0, 1 B of PRB 0, 2 A of PRB 1, 3 B of PRB 1.
    // Block b of a pass lives in half b[0].
    logic [1:0][3:0][127:0] words;
    logic [127:0]           read_data;
    logic                   capture_valid;
    logic                   capture_half;
    logic [1:0]             capture_word;
    logic                   capture_cand;

    assign read_data = capture_cand ? est_rdata1 : est_rdata0;

    for (genvar h = 0; h < 2; h++) begin : g_words
        for (genvar w = 0; w < 4; w++) begin : g_word
            assign word_enable[h][w] = capture_valid & (capture_half == 1'(h)) & (capture_word == 2'(w));

            logic [127:0] word;

            always_ff @(posedge word_clk[h][w]) begin
                word <= read_data;
            end

            assign words[h][w] = word;
        end
    end

    // -------------------------------------------------------------------------
    // Estimate fetch
    // -------------------------------------------------------------------------

    logic [1:0]      words_ready;
    logic [1:0][6:0] words_block;
    logic [1:0]      words_release;
    logic            fetch_active;
    logic            fetch_busy;
    logic            fetch_cand;
    logic [5:0]      fetch_block;
    logic [1:0]      fetch_step;
    logic            fetch_single;
    logic [6:0]      fetch_stored;
    logic [6:0]      fetch_need;
    logic            fetch_start;
    logic            fetch_final;
    logic            request_final;
    logic            ready_pending;
    logic            ready_half;
    logic [6:0]      ready_block;

    assign fetch_single = single_last & (fetch_block == last_block);
    assign fetch_stored = fetch_cand ? fit_stored1 : fit_stored0;
    assign fetch_need   = fetch_single ? wk_count : {fetch_block, 1'b0} + 7'd2;
    assign fetch_start  = fetch_active & cand_active & ~fetch_busy & ~request_final & ~ready_pending
                        & ~words_ready[fetch_block[0]] & (fetch_stored >= fetch_need);
    assign fetch_final  = fetch_busy & ((fetch_step == 2'd3) | (fetch_single & (fetch_step == 2'd1)));

    always_ff @(posedge clk) begin
        if (rst || subframe_start) begin
            fetch_active  <= 1'b1;
            fetch_busy    <= 1'b0;
            fetch_cand    <= 1'b0;
            fetch_block   <= 6'd0;
            fetch_step    <= 2'd0;
            lane_est_req  <= 1'b0;
            capture_valid <= 1'b0;
            request_final <= 1'b0;
        end else begin
            lane_est_req  <= fetch_start | fetch_busy;
            capture_valid <= lane_est_req;
            request_final <= fetch_final;
            if (fetch_start) begin
                fetch_busy <= 1'b1;
                fetch_step <= 2'd1;
            end else if (fetch_busy) begin
                fetch_step <= fetch_step + 2'd1;
            end
            if (fetch_final) begin
                fetch_busy <= 1'b0;
                if (fetch_block == last_block) begin
                    fetch_block  <= 6'd0;
                    fetch_cand   <= 1'b1;
                    fetch_active <= (ncand == 2'd2) & ~fetch_cand;
                end else begin
                    fetch_block <= fetch_block + 6'd1;
                end
            end
        end
        lane_est_addr <= {fetch_block, fetch_busy ? fetch_step : 2'd0};
        lane_est_cand <= fetch_cand;
        capture_half  <= lane_est_addr[2];
        capture_word  <= lane_est_addr[1:0];
        capture_cand  <= lane_est_cand;
    end

    // The half is marked ready once the last word of its block has been
    // captured, two edges after the last request.
    always_ff @(posedge clk) begin
        if (rst || subframe_start) begin
            words_ready   <= 2'b00;
            ready_pending <= 1'b0;
        end else begin
            ready_pending <= request_final;
            for (int h = 0; h < 2; h++) begin
                if (ready_pending && ready_half == 1'(h)) begin
                    words_ready[h] <= 1'b1;
                end else if (words_release[h]) begin
                    words_ready[h] <= 1'b0;
                end
            end
        end
    end

    // Block tags
    logic ready_clock;

    mud_clock_gate u_ready_gate (
        .clk     (clk),
        .en      (request_final),
        .rst     (1'b0),
        .scan_en (scan_en),
        .gclk    (ready_clock)
    );

    always_ff @(posedge ready_clock) begin
        ready_half  <= lane_est_addr[2];
        ready_block <= {lane_est_cand, lane_est_addr[7:2]};
    end

    for (genvar h = 0; h < 2; h++) begin : g_words_block
        logic       block_clock;
        logic [6:0] block;

        mud_clock_gate u_block_gate (
            .clk     (clk),
            .en      (ready_pending & (ready_half == 1'(h))),
            .rst     (1'b0),
            .scan_en (scan_en),
            .gclk    (block_clock)
        );

        always_ff @(posedge block_clock) begin
            block <= ready_block;
        end

        assign words_block[h] = block;
    end

    // -------------------------------------------------------------------------
    // Ahead positions and estimate pipeline control
    // -------------------------------------------------------------------------

    // The lanes compute the estimate two items ahead of the issue. Position P
    // feeds stage 1 (slope term), stage 1 feeds stage 2 (estimate), and stage 2
    // feeds the issue. Each stage holds until the stage below takes its item.
    logic             position_valid;
    logic             position_cand;
    logic [5:0]       position_block;
    logic [3:0]       position_symbol;
    logic [1:0]       position_group;
    logic [2:0]       position_item;
    logic             position_prb;
    logic             position_last;
    logic             position_ready;
    logic             stage1_valid;
    logic             stage1_half;
    logic             stage1_prb;
    logic             stage1_last;
    logic             stage2_valid;
    logic [1:0]       group_count;
    logic [4:0]       next_offset;
    logic [2:0]       next_item;
    logic [1:0]       next_group;
    logic [LANES-1:0][3:0] next_k;

    assign group_count    = (single_last & (position_block == last_block)) ? 2'd2 : 2'd3;
    assign position_last  = (position_symbol == 4'd13) & (position_group == group_count - 2'd1)
                          & (position_item == 3'(ITEMS - 1));
    assign position_ready = ~cand_active
                          | (words_ready[position_block[0]]
                             & (words_block[position_block[0]] == {position_cand, position_block}));
    assign ahead_load2    = stage1_valid & (~stage2_valid | issue_load);
    assign ahead_load1    = known & position_valid & position_ready & (~stage1_valid | ahead_load2);

    always_comb begin
        if (position_item == 3'(ITEMS - 1)) begin
            next_item  = 3'd0;
            next_group = (position_group == group_count - 2'd1) ? 2'd0 : position_group + 2'd1;
        end else begin
            next_item  = position_item + 3'd1;
            next_group = position_group;
        end
        next_offset = {next_group, 3'd0} + 5'(LANES * next_item);
        for (int l = 0; l < LANES; l++) begin
            logic [4:0] subcarrier;
            subcarrier = next_offset + 5'(l);
            next_k[l]  = 4'((subcarrier >= 5'd12) ? subcarrier - 5'd12 : subcarrier);
        end
    end

    always_ff @(posedge clk) begin
        if (rst || subframe_start) begin
            position_valid  <= 1'b1;
            position_cand   <= 1'b0;
            position_block  <= 6'd0;
            position_symbol <= 4'd0;
            position_group  <= 2'd0;
            position_item   <= 3'd0;
            position_prb    <= 1'b0;
            for (int l = 0; l < LANES; l++) begin
                ahead_k[l] <= 4'(l);
            end
            stage1_valid    <= 1'b0;
            stage2_valid    <= 1'b0;
        end else begin
            if (ahead_load1) begin
                position_item  <= next_item;
                position_group <= next_group;
                position_prb   <= next_offset >= 5'd12;
                ahead_k        <= next_k;
                if (position_last) begin
                    position_symbol <= 4'd0;
                    if (position_block == last_block) begin
                        position_block <= 6'd0;
                        position_cand  <= 1'b1;
                        position_valid <= (ncand == 2'd2) & ~position_cand;
                    end else begin
                        position_block <= position_block + 6'd1;
                    end
                end else if (position_item == 3'(ITEMS - 1) && position_group == group_count - 2'd1) begin
                    position_symbol <= position_symbol + 4'd1;
                end
            end
            stage1_valid <= ahead_load1 | (stage1_valid & ~ahead_load2);
            stage2_valid <= ahead_load2 | (stage2_valid & ~issue_load);
        end
        if (ahead_load1) begin
            stage1_half <= position_block[0];
            stage1_prb  <= position_prb;
            stage1_last <= position_last;
        end
    end

    // A half is free once stage 2 has taken the last item of its block.
    always_comb begin
        words_release = 2'b00;
        words_release[stage1_half] = ahead_load2 & stage1_last;
    end

    assign ahead_slope     = words[position_block[0]][{position_prb, 1'b1}];
    assign ahead_amplitude = words[stage1_half][{stage1_prb, 1'b0}];

    // -------------------------------------------------------------------------
    // Block readiness for the RE input
    // -------------------------------------------------------------------------

    logic       input_cand;
    logic [5:0] input_block;
    logic       block_start;

    assign block_start = data_beat & (beat_symbol == 4'd0) & (beat_group == 2'd0)
                       & (beat_antenna == 2'd0);

    always_ff @(posedge clk) begin
        if (rst || subframe_start) begin
            input_cand  <= 1'b0;
            input_block <= 6'd0;
        end else if (block_start) begin
            if (input_block == last_block) begin
                input_cand  <= 1'b1;
                input_block <= 6'd0;
            end else begin
                input_block <= input_block + 6'd1;
            end
        end
    end

    assign block_est_ready = known
                           & (~cand_active
                              | (words_ready[input_block[0]]
                                 & (words_block[input_block[0]] == {input_cand, input_block})));

    assign lane_run = cand_active & ((pass >= 2'd2) | issue_load | issue_valid | stage1_valid | stage2_valid);

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    // Synthesis reads these checks as they were at release 1.1. The flow maps
    // the datapath with the assertions in place, and any change to the text
    // that it reads, even an unused declaration, changes the netlist. In
    // simulation every register starts at a random value and holds an
    // arbitrary one after a scan shift, so each check waits for a reset and
    // stands down while scan_en is high, which also clears its arming flag.
`ifdef SYNTHESIS
    always_ff @(posedge clk) begin
        if (!rst && cand_active && issue_load) begin
            assert (stage2_valid);
        end
    end
`else
    logic reset_seen = 1'b0;
    logic checking;

    always_ff @(posedge clk) begin
        if (scan_en) begin
            reset_seen <= 1'b0;
        end else if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    assign checking = reset_seen && !scan_en;

    always_ff @(posedge clk) begin
        if (checking && !rst && cand_active && issue_load) begin
            assert (stage2_valid);
        end
    end
`endif

endmodule
