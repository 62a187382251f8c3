// -----------------------------------------------------------------------------
// mud_detect.sv
// Energy test and candidate selection
// -----------------------------------------------------------------------------

module mud_detect (
    input  logic         clk,
    input  logic         rst,

    input  logic         subframe_start,
    input  logic [31:0]  wk_thresh,
    input  logic [6:0]   wk_count,
    input  logic [1:0]   wk_own_hyp,

    input  logic         energy_valid,
    input  logic [127:0] energy,

    output logic         detect_done,
    output logic [1:0]   ncand,
    output logic [1:0]   cand_hyp0,
    output logic [1:0]   cand_hyp1,
    output logic [1:0]   free_hyp
);

    // -------------------------------------------------------------------------
    // Threshold times 2N
    // -------------------------------------------------------------------------

    // T * N is formed by shift and add, most significant bit of N first,
    // while the pilot pass runs. Only 31 bits of it are kept, because an
    // energy of 32 bits never exceeds 2 * T * N once T * N reaches 2^31, and
    // the sum can only grow, so a sticky flag records that case.
    logic [30:0] limit;
    logic        limit_over;
    logic [32:0] limit_sum;
    logic [6:0]  count_bits;
    logic [2:0]  steps;
    logic        multiply;
    logic        start_d;

    always_ff @(posedge clk) begin
        if (rst) begin
            start_d  <= 1'b0;
            multiply <= 1'b0;
            steps    <= 3'd0;
        end else begin
            start_d <= subframe_start;
            if (start_d) begin
                multiply <= 1'b1;
                steps    <= 3'd6;
            end else if (multiply) begin
                steps <= steps - 3'd1;
                if (steps == 3'd0) begin
                    multiply <= 1'b0;
                end
            end
        end
    end

    assign limit_sum = {1'b0, limit, 1'b0} + (count_bits[6] ? {1'b0, wk_thresh} : 33'd0);

    always_ff @(posedge clk) begin
        if (start_d) begin
            limit      <= 31'd0;
            limit_over <= 1'b0;
            count_bits <= wk_count;
        end else if (multiply) begin
            limit      <= limit_sum[30:0];
            limit_over <= limit_over | (limit_sum[32:31] != 2'd0);
            count_bits <= {count_bits[5:0], 1'b0};
        end
    end

    // -------------------------------------------------------------------------
    // Candidate scan
    // -------------------------------------------------------------------------

    // The scan takes one hypothesis per cycle in ascending order, tests it
    // against the threshold and compares it with its partner, the next
    // hypothesis after it that is not own, wrapping from 3 to 0. The three
    // partner pairs order the three other hypotheses, and the lower one of a
    // pair wins a tie.
    function automatic logic [1:0] partner_of(input logic [1:0] h, input logic [1:0] own);
        return (h + 2'd1 == own) ? h + 2'd2 : h + 2'd1;
    endfunction

    logic        scan;
    logic        finish;
    logic [1:0]  hyp;
    logic [1:0]  partner;
    logic [31:0] candidate_energy;
    logic [31:0] partner_energy;
    logic        passes;
    logic        ahead;
    logic [3:0]  passed;
    logic [3:0]  beats;

    assign candidate_energy = energy[32 * hyp +: 32];
    assign partner_energy   = energy[32 * partner +: 32];
    assign passes           = hyp != wk_own_hyp && !limit_over && candidate_energy > {limit, 1'b0};
    assign ahead            = {candidate_energy, partner > hyp} > {partner_energy, 1'b0};

    always_ff @(posedge clk) begin
        if (rst) begin
            scan    <= 1'b0;
            finish  <= 1'b0;
            hyp     <= 2'd0;
            partner <= 2'd0;
            passed  <= 4'd0;
        end else begin
            finish <= scan && hyp == 2'd3;
            if (start_d) begin
                passed <= 4'd0;
            end else if (energy_valid) begin
                scan    <= 1'b1;
                hyp     <= 2'd0;
                partner <= partner_of(2'd0, wk_own_hyp);
            end else if (scan) begin
                hyp     <= hyp + 2'd1;
                partner <= partner_of(hyp + 2'd1, wk_own_hyp);
                if (hyp == 2'd3) begin
                    scan <= 1'b0;
                end
                passed[hyp] <= passes;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (scan) begin
            beats[hyp] <= ahead;
        end
    end

    // -------------------------------------------------------------------------
    // Results
    // -------------------------------------------------------------------------

    // Each passing hypothesis counts the passing ones ranked above it. The
    // first candidate has none above it and the second one.
    logic [3:0][1:0] above;
    logic [1:0]      first_hyp;
    logic [1:0]      second_hyp;
    logic            valid_second;
    logic [3:0]      taken;
    logic [1:0]      unused_hyp;

    always_comb begin
        for (int h = 0; h < 4; h++) begin
            above[h] = 2'd0;
            for (int other = 0; other < 4; other++) begin
                if (other != h && passed[h] && passed[other]) begin
                    if (partner_of(2'(other), wk_own_hyp) == 2'(h)) begin
                        above[h] = above[h] + 2'(beats[other]);
                    end else begin
                        above[h] = above[h] + 2'(!beats[h]);
                    end
                end
            end
        end

        first_hyp    = 2'd0;
        second_hyp   = 2'd0;
        valid_second = 1'b0;
        for (int h = 0; h < 4; h++) begin
            if (passed[h] && above[h] == 2'd0) begin
                first_hyp = 2'(h);
            end
            if (passed[h] && above[h] == 2'd1) begin
                second_hyp   = 2'(h);
                valid_second = 1'b1;
            end
        end

        // The lowest hypothesis that is neither own nor a candidate
        for (int h = 0; h < 4; h++) begin
            taken[h] = wk_own_hyp == 2'(h) || (passed[h] && above[h] != 2'd2);
        end
        unused_hyp = 2'd3;
        for (int h = 2; h >= 0; h--) begin
            if (!taken[h]) begin
                unused_hyp = 2'(h);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            detect_done <= 1'b0;
            ncand       <= 2'd0;
            cand_hyp0   <= 2'd0;
            cand_hyp1   <= 2'd0;
            free_hyp    <= 2'd0;
        end else begin
            detect_done <= finish;
            if (finish) begin
                ncand     <= {valid_second, |passed && !valid_second};
                cand_hyp0 <= first_hyp;
                cand_hyp1 <= second_hyp;
                free_hyp  <= unused_hyp;
            end
        end
    end

endmodule
