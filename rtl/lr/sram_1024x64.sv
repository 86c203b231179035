// ----------------------------------------------------------------------------
// sram_1024x64.sv
// Single-port 1024x64 SRAM macro wrapper
// ----------------------------------------------------------------------------

module sram_1024x64 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [9:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    // ========================================================================
    // Constant pins
    // ========================================================================

    // The kit limits every output to a fanout of 8, so the 208 constant pins
    // share tie cells in groups of at most eight neighbouring pins instead of
    // one tie cell each. Group k of the bit mask and of the BIST data holds
    // the pins of neighbouring bits, which sit together on the macro's edge.
    localparam int HIGH_TIES = 9;
    localparam int LOW_TIES  = 18;

    logic [HIGH_TIES-1:0] tie_high;
    logic [LOW_TIES-1:0]  tie_low;

    for (genvar k = 0; k < HIGH_TIES; k++) begin : g_tie_high
        sg13g2_tiehi u_tie (
            .L_HI (tie_high[k])
        );
    end

    for (genvar k = 0; k < LOW_TIES; k++) begin : g_tie_low
        sg13g2_tielo u_tie (
            .L_LO (tie_low[k])
        );
    end

    logic [63:0] bit_mask;
    logic [63:0] bist_data;
    logic [63:0] bist_mask;

    for (genvar i = 0; i < 64; i++) begin : g_constant
        assign bit_mask[i]  = tie_high[i / 8];
        assign bist_data[i] = tie_low[i / 4];
        assign bist_mask[i] = tie_low[i / 4];
    end

    // ========================================================================
    // Macro
    // ========================================================================

    // Full bit mask, BIST port idle, A_DLY high as the macro's datasheet asks
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (enable & write),
        .A_REN       (enable & ~write),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (tie_high[8]),
        .A_DOUT      (rdata),
        .A_BM        (bit_mask),
        .A_BIST_CLK  (tie_low[16]),
        .A_BIST_EN   (tie_low[16]),
        .A_BIST_MEN  (tie_low[16]),
        .A_BIST_WEN  (tie_low[16]),
        .A_BIST_REN  (tie_low[16]),
        .A_BIST_ADDR ({tie_low[17], tie_low[17], tie_low[17], tie_low[17], tie_low[17], tie_low[17], tie_low[17],
                       tie_low[16], tie_low[16], tie_low[16]}),
        .A_BIST_DIN  (bist_data),
        .A_BIST_BM   (bist_mask)
    );

endmodule
