// -----------------------------------------------------------------------------
// mud_desc.sv
// Descriptor register, working copy and legality check
// -----------------------------------------------------------------------------

module mud_desc (
    input  logic        clk,

    // Descriptor pins
    input  logic        desc_ready,
    input  logic [63:0] desc_data,

    // Core configuration copy
    input  logic [31:0] cfg_thresh,
    input  logic [23:0] cfg_pres,
    input  logic [2:0]  cfg_window,

    // Working copy
    output logic [3:0]  wk_sf,
    output logic [6:0]  wk_first,
    output logic [6:0]  wk_count,
    output logic [8:0]  wk_nid0,
    output logic [8:0]  wk_nid1,
    output logic [1:0]  wk_own_hyp,
    output logic [1:0]  wk_start,
    output logic [2:0]  wk_vshift,
    output logic [1:0]  wk_crs,
    output logic [2:0]  wk_tag,
    output logic [15:0] wk_nv,
    output logic [31:0] wk_thresh,
    output logic [23:0] wk_pres,
    output logic [2:0]  wk_window,
    output logic        wk_illegal
);

    // -------------------------------------------------------------------------
    // Working copy
    // -------------------------------------------------------------------------

    // The copy follows the pins and the configuration while desc_ready is
    // high and freezes at the accepting edge, so the enable is a register and
    // never the late desc_valid input
    always_ff @(posedge clk) begin
        if (desc_ready) begin
            wk_sf      <= desc_data[3:0];
            wk_first   <= desc_data[10:4];
            wk_count   <= desc_data[17:11];
            wk_nid0    <= desc_data[26:18];
            wk_nid1    <= desc_data[35:27];
            wk_own_hyp <= {desc_data[37], desc_data[36]};
            wk_start   <= desc_data[39:38];
            wk_vshift  <= desc_data[42:40];
            wk_crs     <= desc_data[44:43];
            wk_tag     <= desc_data[47:45];
            wk_nv      <= desc_data[63:48];
            wk_thresh  <= cfg_thresh;
            wk_pres    <= cfg_pres;
            wk_window  <= cfg_window;
        end
    end

    // -------------------------------------------------------------------------
    // Legality
    // -------------------------------------------------------------------------

    logic [7:0] prb_end;

    assign prb_end = {1'b0, wk_first} + {1'b0, wk_count};

    assign wk_illegal = wk_count == 7'd0
                        || prb_end > 8'd100
                        || wk_sf > 4'd9
                        || wk_vshift > 3'd5
                        || wk_crs == 2'd3;

endmodule
