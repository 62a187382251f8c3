// -----------------------------------------------------------------------------
// mud_decide.sv
// PRB decisions, first-pass results and decision stream
// -----------------------------------------------------------------------------

module mud_decide #(
    parameter int LANES = 2
) (
    input  logic                            clk,
    input  logic                            rst,
    input  logic                            scan_en,

    input  logic                            beat_valid,
    input  logic [1:0]                      beat_pass,
    input  logic [3:0]                      beat_symbol,
    input  logic [1:0]                      beat_group,
    input  logic [5:0]                      beat_block,
    input  logic [1:0]                      beat_antenna,
    input  logic                            beat_frame_err,

    input  logic [1:0]                      pass,
    input  logic                            subframe_start,
    input  logic [1:0]                      ncand,
    input  logic [1:0]                      cand_hyp0,
    input  logic [1:0]                      cand_hyp1,
    input  logic [1:0]                      free_hyp,
    input  logic [3:0]                      wk_sf,
    input  logic [6:0]                      wk_first,
    input  logic [6:0]                      wk_count,
    input  logic [2:0]                      wk_tag,
    input  logic [15:0]                     wk_nv,
    input  logic [23:0]                     wk_pres,

    input  logic                            issue_valid,
    input  logic                            issue_prb,
    input  logic                            issue_first,
    input  logic                            issue_end,
    input  logic [LANES-1:0]                issue_count,
    input  logic                            block_est_ready,
    input  logic [LANES-1:0][21:0]          lane_energy,
    input  logic [LANES-1:0][1:0][2:0][31:0] lane_metric_sum,
    output logic [2:0][27:0]                lane_penalty,

    output logic                            res_req,
    output logic                            res_we,
    output logic [7:0]                      res_addr,
    output logic [127:0]                    res_wdata,
    input  logic [3:0][18:0]                pilot_result,

    output logic                            data_block_ready,
    output logic                            dec_done,
    output logic                            dec_valid,
    output logic                            dec_last,
    output logic [63:0]                     dec_data,
    input  logic                            dec_ready
);

    // Edge of the decision register after the issue, and queue size
    localparam int DECIDE   = (LANES == 2) ? 8 : 7;
    localparam int CAPACITY = 4;

    // Kogge-Stone sum, written out because the default mapping of a wide add
    // is too slow for one cycle
    function automatic logic [33:0] prefix_sum(input logic [33:0] x, input logic [33:0] y);
        logic [33:0] generate_bits;
        logic [33:0] propagate_bits;
        logic [33:0] half_sum;
        half_sum       = x ^ y;
        generate_bits  = x & y;
        propagate_bits = half_sum;
        for (int span = 1; span < 34; span = span * 2) begin
            for (int i = 33; i >= span; i--) begin
                generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
                propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
            end
        end
        return half_sum ^ {generate_bits[32:0], 1'b0};
    endfunction

    // -------------------------------------------------------------------------
    // Item tags after the issue
    // -------------------------------------------------------------------------

    logic [DECIDE-1:1] item_prb;
    logic [DECIDE-1:1] item_end;
    logic              valid_1;
    logic              first_1;
    logic [LANES-1:0]  count_1;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_1  <= 1'b0;
            item_end <= '0;
        end else begin
            valid_1  <= issue_valid;
            item_end <= {item_end[DECIDE-2:1], issue_end & issue_valid};
        end
        item_prb <= {item_prb[DECIDE-2:1], issue_prb};
        first_1  <= issue_first;
        count_1  <= issue_count;
    end

    // -------------------------------------------------------------------------
    // Estimate energy and presence sums
    // -------------------------------------------------------------------------

    // Both open PRBs share one adder per sum, as in the lane. Gsum is below
    // 2^29, so the presence sum only keeps a sticky bit 29 above its low bits.
    logic [1:0][28:0] energy_sum;
    logic [1:0][29:0] presence_sum;
    logic [22:0]      energy_add;
    logic [25:0]      presence_add;
    logic [28:0]      energy_next;
    logic [29:0]      presence_next;
    logic [28:0]      energy_final;

    always_comb begin
        energy_add   = '0;
        presence_add = '0;
        for (int l = 0; l < LANES; l++) begin
            energy_add   = energy_add + (count_1[l] ? 23'(lane_energy[l]) : 23'd0);
            presence_add = presence_add + (count_1[l] ? 26'(wk_pres) : 26'd0);
        end
    end

    always_comb begin
        logic [28:0] energy_previous;
        logic [28:0] presence_previous;
        energy_previous   = first_1 ? 29'd0 : energy_sum[item_prb[1]];
        presence_previous = first_1 ? 29'd0 : presence_sum[item_prb[1]][28:0];
        energy_next       = 29'(prefix_sum(34'(energy_previous), 34'(energy_add)));
        presence_next     = 30'(prefix_sum(34'(presence_previous), 34'(presence_add)));
        presence_next[29] = presence_next[29] | (~first_1 & presence_sum[item_prb[1]][29]);
    end

    // The sums carry no reset, so their gates take no reset either and stay
    // closed while rst is high, as the hold did
    for (genvar p = 0; p < 2; p++) begin : g_sum
        logic        sum_clock;
        logic [28:0] energy;
        logic [29:0] presence;

        mud_clock_gate u_sum_gate (
            .clk     (clk),
            .en      (valid_1 & (item_prb[1] == 1'(p))),
            .rst     (1'b0),
            .scan_en (scan_en),
            .gclk    (sum_clock)
        );

        always_ff @(posedge sum_clock) begin
            energy   <= energy_next;
            presence <= presence_next;
        end

        assign energy_sum[p]   = energy;
        assign presence_sum[p] = presence;
    end

    // The new Gsum is also kept apart for the penalty, to keep the PRB select
    // out of the product stage. It is read only for the item that ends a PRB,
    // so it is clocked only for that item.
    logic final_clock;

    mud_clock_gate u_final_gate (
        .clk     (clk),
        .en      (item_end[1]),
        .rst     (1'b0),
        .scan_en (scan_en),
        .gclk    (final_clock)
    );

    always_ff @(posedge final_clock) begin
        energy_final <= energy_next;
    end

    // -------------------------------------------------------------------------
    // Penalty
    // -------------------------------------------------------------------------

    // K = nv 355 is fixed for the subframe. It is formed by shift and add in
    // the nine cycles after the start of the subframe, and its radix-4 digits
    // are registered one edge after it. The 13 digit rows of Gsum K are reduced to
    // a carry-save pair in the first stage, and the pair and the rounding bit
    // are added in the second. Gsum K + 2^27 is below 2^53.
    localparam int DIGITS = 13;
    localparam int LEVELS = 5;
    localparam int WIDTH  = 53;
    localparam int ROW_COUNT [LEVELS + 1] = '{13, 9, 6, 4, 3, 2};

    // Every row but the first stands with its sign bit inverted, and the
    // first row carries the sum of their offsets above its own sign, which
    // takes bits 30 to 32. The sign of digit i enters row i + 1 at 2i.
    function automatic logic [WIDTH-1:0] row_offsets();
        logic [WIDTH-1:0] total;
        total = '0;
        for (int i = 0; i < DIGITS; i++) begin
            total = total - (WIDTH'(1) << (30 + 2 * i));
        end
        return total & ~(WIDTH'(3) << 30);
    endfunction

    localparam logic [WIDTH-1:0] OFFSET = row_offsets();

    logic [24:0]                            noise_scale;
    logic [3:0]                             scale_step;
    logic [DIGITS-1:0]                      digit_one;
    logic [DIGITS-1:0]                      digit_two;
    logic [DIGITS-1:0]                      digit_neg;
    logic [LEVELS:0][DIGITS-1:0][WIDTH-1:0] tree;
    logic [1:0][WIDTH-1:0]                  penalty_pair;
    logic [24:0]                            penalty;
    logic [1:0]                             present;

    // Digit rows
    for (genvar i = 0; i < DIGITS; i++) begin : g_row
        logic [29:0] magnitude;
        logic [29:0] value;
        assign magnitude = ({1'b0, energy_final} & {30{digit_one[i]}})
                         | ({energy_final, 1'b0} & {30{digit_two[i]}});
        assign value     = magnitude ^ {30{digit_neg[i]}};
        if (i == 0) begin : g_first
            assign tree[0][i] = OFFSET | WIDTH'({~digit_neg[i], digit_neg[i], digit_neg[i], value});
        end else begin : g_next
            assign tree[0][i] = (WIDTH'({~digit_neg[i], value}) << (2 * i))
                              | (WIDTH'(digit_neg[i - 1]) << (2 * i - 2));
        end
    end

    // Carry-save levels
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int COUNT  = ROW_COUNT[level];
        localparam int GROUPS = COUNT / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : g_group
            logic [WIDTH-1:0] a;
            logic [WIDTH-1:0] b;
            logic [WIDTH-1:0] c;
            assign a = tree[level][3 * g];
            assign b = tree[level][3 * g + 1];
            assign c = tree[level][3 * g + 2];
            assign tree[level + 1][2 * g]     = a ^ b ^ c;
            assign tree[level + 1][2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
            assign tree[level + 1][r - GROUPS] = tree[level][r];
        end
    end

    // K, most significant bit of 355 first. wk_nv is frozen from the
    // descriptor's acceptance, and the first penalty comes after the pilot pass.
    localparam logic [8:0] SCALE = 9'd355;

    // Penalty stage gates
    logic scale_clock;
    logic pair_clock;
    logic penalty_clock;
    logic lane_penalty_clock;

    mud_clock_gate u_scale_gate (
        .clk     (clk),
        .en      (subframe_start | (scale_step != 4'd0)),
        .rst     (1'b0),
        .scan_en (scan_en),
        .gclk    (scale_clock)
    );

    mud_clock_gate u_pair_gate (
        .clk     (clk),
        .en      (item_end[2]),
        .rst     (1'b0),
        .scan_en (scan_en),
        .gclk    (pair_clock)
    );

    mud_clock_gate u_penalty_gate (
        .clk     (clk),
        .en      (item_end[3]),
        .rst     (1'b0),
        .scan_en (scan_en),
        .gclk    (penalty_clock)
    );

    // The lanes add lane_penalty on every item, so it must read 0 except for
    // an item that ends a PRB. Its gate also opens on the edge after that
    // item to clear it, and in reset, where item_end is already 0.
    mud_clock_gate u_lane_penalty_gate (
        .clk     (clk),
        .en      (item_end[4] | item_end[5]),
        .rst     (rst),
        .scan_en (scan_en),
        .gclk    (lane_penalty_clock)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            scale_step <= 4'd0;
        end else if (subframe_start) begin
            scale_step <= 4'd9;
        end else if (scale_step != 4'd0) begin
            scale_step <= scale_step - 4'd1;
        end
    end

    always_ff @(posedge scale_clock) begin
        if (subframe_start) begin
            noise_scale <= 25'd0;
        end else begin
            noise_scale <= {noise_scale[23:0], 1'b0} + (SCALE[scale_step - 4'd1] ? 25'(wk_nv) : 25'd0);
        end
    end

    // K is complete well before the first item, so the digits are taken
    // with Gsum at the end of each PRB
    always_ff @(posedge final_clock) begin
        for (int i = 0; i < DIGITS; i++) begin
            logic [27:0] bits;
            logic [2:0]  triple;
            bits         = {2'b00, noise_scale, 1'b0};
            triple       = bits[2 * i +: 3];
            digit_one[i] <= triple[1] ^ triple[0];
            digit_two[i] <= (triple == 3'b100) | (triple == 3'b011);
            digit_neg[i] <= triple[2] & ~(triple[1] & triple[0]);
        end
    end

    always_ff @(posedge clk) begin
        if (item_end[2]) begin
            present[item_prb[2]] <= ~presence_sum[item_prb[2]][29]
                                  & (energy_final > presence_sum[item_prb[2]][28:0]);
        end
    end

    always_ff @(posedge pair_clock) begin
        penalty_pair <= tree[LEVELS][1:0];
    end

    always_ff @(posedge penalty_clock) begin
        penalty <= 25'((penalty_pair[0] + penalty_pair[1] + (WIDTH'(1) << 27)) >> 28);
    end

    always_ff @(posedge lane_penalty_clock) begin
        if (item_end[4]) begin
            lane_penalty[0] <= 28'(penalty);
            lane_penalty[1] <= 28'(penalty) << 1;
            lane_penalty[2] <= 28'((27'(penalty) << 1) + 27'(penalty));
        end else begin
            lane_penalty <= '0;
        end
    end

    // -------------------------------------------------------------------------
    // Totals
    // -------------------------------------------------------------------------

    logic [2:0][31:0] total;

    if (LANES == 2) begin : g_combine
        logic [2:0][31:0] combined;

        always_ff @(posedge clk) begin
            for (int m = 0; m < 3; m++) begin
                logic [32:0] sum;
                sum = 33'(prefix_sum(34'(lane_metric_sum[0][item_prb[6]][m]), 34'(lane_metric_sum[1][item_prb[6]][m])));
                combined[m] <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
            end
        end

        assign total = combined;
    end else begin : g_single
        assign total = lane_metric_sum[0][item_prb[6]];
    end

    // -------------------------------------------------------------------------
    // PRB end on the RE input
    // -------------------------------------------------------------------------

    // The antenna-3 beat of symbol 13 that closes group 1 or 2 is the last beat
    // of PRB 0 or 1 of the block.
    logic             prb_close;
    logic             close_prb;
    logic [1:0]       frame_error;
    logic [1:0][5:0]  prb_block;
    logic [1:0]       second_pass;
    logic [2:0]       read_pending;
    logic [2:0]       read_prb;
    logic [1:0][18:0] first_result;

    assign prb_close = beat_valid & (beat_pass >= 2'd2) & (beat_symbol == 4'd13)
                     & (beat_antenna == 2'd3) & (beat_group != 2'd0);
    assign close_prb = beat_group == 2'd2;

    for (genvar p = 0; p < 2; p++) begin : g_close
        logic       close_clock;
        logic       error;
        logic [5:0] block;
        logic       second;

        mud_clock_gate u_close_gate (
            .clk     (clk),
            .en      (prb_close & (close_prb == 1'(p))),
            .rst     (1'b0),
            .scan_en (scan_en),
            .gclk    (close_clock)
        );

        always_ff @(posedge close_clock) begin
            error  <= beat_frame_err;
            block  <= beat_block;
            second <= beat_pass == 2'd3;
        end

        assign frame_error[p] = error;
        assign prb_block[p]   = block;
        assign second_pass[p] = second;
    end

    // The second pass reads candidate 0's result of the PRB at its last beat.
    // The word is taken three edges after the request, which also allows for
    // a register in the pilot port mux.
    always_ff @(posedge clk) begin
        if (rst) begin
            read_pending <= '0;
        end else begin
            read_pending <= {read_pending[1:0], prb_close & (beat_pass == 2'd3)};
        end
        read_prb <= {read_prb[1:0], close_prb};
    end

    for (genvar p = 0; p < 2; p++) begin : g_first_result
        logic        result_clock;
        logic [18:0] result;

        mud_clock_gate u_result_gate (
            .clk     (clk),
            .en      (read_pending[2] & (read_prb[2] == 1'(p))),
            .rst     (1'b0),
            .scan_en (scan_en),
            .gclk    (result_clock)
        );

        always_ff @(posedge result_clock) begin
            result <= pilot_result[free_hyp];
        end

        assign first_result[p] = result;
    end

    // -------------------------------------------------------------------------
    // Decision
    // -------------------------------------------------------------------------

    logic        decide_now;
    logic        decide_prb;
    logic [6:0]  decide_index;
    logic [1:0]  best;
    logic [31:4] best_total;
    logic [15:0] best_metric;

    assign decide_now   = item_end[DECIDE - 1];
    assign decide_prb   = item_prb[DECIDE - 1];
    assign decide_index = {prb_block[decide_prb], decide_prb};

    always_comb begin
        if (total[0] <= total[1] && total[0] <= total[2]) begin
            best = 2'd0;
        end else if (total[1] <= total[2]) begin
            best = 2'd1;
        end else begin
            best = 2'd2;
        end
        best_total  = total[best][31:4];
        best_metric = (best_total[31:20] != 12'd0) ? 16'hFFFF : best_total[19:4];
    end

    // Entry: last, prb, frame_err, then present, mod, metric of each candidate
    logic        decision_valid;
    logic [46:0] decision;
    logic [18:0] outcome;
    logic        keep_result;
    logic        write_result;

    assign outcome      = {present[decide_prb], best, best_metric};
    assign keep_result  = (ncand == 2'd2) & ~second_pass[decide_prb];
    assign write_result = decide_now & keep_result;

    // A result word is written only with ncand 2, when the decision holds
    // the outcome in its low bits
    assign res_wdata = {109'd0, decision[18:0]};

    always_ff @(posedge clk) begin
        if (rst) begin
            decision_valid <= 1'b0;
            res_req        <= 1'b0;
            res_we         <= 1'b0;
        end else begin
            decision_valid <= decide_now & ~keep_result;
            res_req        <= write_result | (prb_close & (beat_pass == 2'd3));
            res_we         <= write_result;
        end
        if (write_result) begin
            res_addr <= {1'b0, decide_index};
        end else begin
            res_addr <= {1'b0, beat_block, close_prb};
        end
    end

    // Decision register
    logic decision_clock;

    mud_clock_gate u_decision_gate (
        .clk     (clk),
        .en      (decide_now),
        .rst     (1'b0),
        .scan_en (scan_en),
        .gclk    (decision_clock)
    );

    always_ff @(posedge decision_clock) begin
        decision[46]    <= decide_index == wk_count - 7'd1;
        decision[45:39] <= decide_index + wk_first;
        decision[38]    <= frame_error[decide_prb];
        case (ncand)
            2'd0:    decision[37:0] <= '0;
            2'd1:    decision[37:0] <= {outcome, 19'd0};
            default: decision[37:0] <= {first_result[decide_prb], outcome};
        endcase
    end

    // -------------------------------------------------------------------------
    // Decision queue and output register
    // -------------------------------------------------------------------------

    logic [2:0][46:0] queue;
    logic [1:0]       queue_count;
    logic             output_free;
    logic             from_queue;
    logic             push;
    logic             pop;
    logic [1:0]       push_slot;
    logic [46:0]      entry;
    logic [1:0]       hyp0;
    logic [1:0]       hyp1;
    logic             transfer;

    assign output_free = ~dec_valid | dec_ready;
    assign from_queue  = queue_count != 2'd0;
    assign pop         = output_free & from_queue;
    assign push        = decision_valid & ~(output_free & ~from_queue);
    assign push_slot   = pop ? queue_count - 2'd1 : queue_count;
    assign entry       = from_queue ? queue[0] : decision;
    assign hyp0        = (ncand != 2'd0) ? cand_hyp0 : 2'd0;
    assign hyp1        = (ncand == 2'd2) ? cand_hyp1 : 2'd0;
    assign transfer    = dec_valid & dec_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            dec_valid   <= 1'b0;
            dec_last    <= 1'b0;
            dec_done    <= 1'b0;
            queue_count <= 2'd0;
        end else begin
            dec_done <= transfer & dec_last;
            if (output_free) begin
                dec_valid <= from_queue | decision_valid;
                dec_last  <= (from_queue | decision_valid) & entry[46];
            end
            queue_count <= queue_count + 2'(push) - 2'(pop);
        end
    end

    // The queue and the output register move only while a decision is
    // waiting. The gate cannot wait for dec_ready, which comes from a pin, so
    // the multiplexers on output_free stay behind it.
    logic queue_clock;

    mud_clock_gate u_queue_gate (
        .clk     (clk),
        .en      (decision_valid | from_queue),
        .rst     (1'b0),
        .scan_en (scan_en),
        .gclk    (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
        for (int i = 0; i < 3; i++) begin
            if (push && push_slot == 2'(i)) begin
                queue[i] <= decision;
            end else if (pop && i < 2) begin
                queue[i] <= queue[i + 1];
            end
        end

        if (output_free) begin
            dec_data <= {entry[15:0], entry[34:19],
                         3'd0, entry[17:16], entry[18], hyp1,
                         1'b0, entry[36:35], entry[37], hyp0,
                         ncand, 1'b0, wk_tag, wk_sf, entry[38], entry[45:39]};
        end
    end

    // -------------------------------------------------------------------------
    // Room for the decisions of the next block
    // -------------------------------------------------------------------------

    // Every decision of a started block is counted until it leaves, so the
    // queue and the output register can always take what the lanes produce.
    logic [2:0] pending;
    logic       block_start;
    logic       block_single;
    logic       block_emits;
    logic       next_emits;

    assign block_start  = beat_valid & (beat_pass >= 2'd2) & (beat_symbol == 4'd0)
                        & (beat_group == 2'd0) & (beat_antenna == 2'd0);
    assign block_single = wk_count[0] & ({beat_block, 1'b0} == wk_count - 7'd1);
    assign block_emits  = (beat_pass == 2'd3) | (ncand != 2'd2);
    assign next_emits   = (pass == 2'd3) | (ncand != 2'd2);

    always_ff @(posedge clk) begin
        if (rst || subframe_start) begin
            pending <= 3'd0;
        end else begin
            pending <= pending
                     + ((block_start & block_emits) ? (block_single ? 3'd1 : 3'd2) : 3'd0)
                     - 3'(transfer);
        end
    end

    assign data_block_ready = block_est_ready & (~next_emits | (pending <= 3'(CAPACITY - 2)));

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    // Gsum bound of 156 REs at 2^21, which sets the penalty width
    localparam logic [28:0] ENERGY_LIMIT = 29'(156 * (1 << 21));

    // Synthesis reads these checks as they were at release 1.1. The flow maps
    // the datapath with the assertions in place, and any change to the text
    // that it reads, even an unused declaration, changes the netlist. In
    // simulation every register starts at a random value and holds an
    // arbitrary one after a scan shift, so each check waits for a reset and
    // stands down while scan_en is high, which also clears its arming flag.
`ifdef SYNTHESIS
    always_ff @(posedge clk) begin
        if (!rst && push) begin
            assert (pop || queue_count != 2'd3);
        end
        if (!rst && valid_1) begin
            assert (energy_next <= ENERGY_LIMIT);
            assert (noise_scale == 25'(wk_nv) * 25'd355);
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
        if (checking && !rst && push) begin
            assert (pop || queue_count != 2'd3);
        end
        if (checking && !rst && valid_1) begin
            assert (energy_next <= ENERGY_LIMIT);
            assert (noise_scale == 25'(wk_nv) * 25'd355);
        end
    end

    // The lanes add lane_penalty on every item, so it must be 0 except in the
    // cycle after an item that ends a PRB. Its gate opens in reset to clear it.
    logic penalty_due = 1'b0;

    always_ff @(posedge clk) begin
        penalty_due <= item_end[4];
        if (checking && !rst && !penalty_due) begin
            assert (lane_penalty == '0);
        end
    end

    // Each load of a first-pass result, taken on its gate's clock, must serve
    // a pending read of the slot's own PRB. A second-pass decision must read
    // the result that was loaded for its block and PRB.
    for (genvar p = 0; p < 2; p++) begin : g_result_check
        logic [6:0] loaded_index;

        always_ff @(posedge g_first_result[p].result_clock) begin
            loaded_index <= {prb_block[read_prb[2]], read_prb[2]};
            if (checking && !rst) begin
                assert (read_pending[2] && read_prb[2] == 1'(p));
            end
        end

        always_ff @(posedge clk) begin
            if (checking && !rst && decide_now && decide_prb == 1'(p) && ncand == 2'd2 && second_pass[p]) begin
                assert (loaded_index == decide_index);
            end
        end
    end
`endif

endmodule
