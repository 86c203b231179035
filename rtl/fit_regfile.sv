// ----------------------------------------------------------------------------
// fit_regfile.sv
// Fit engine register file, 32 words in flops
// ----------------------------------------------------------------------------

module fit_regfile (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        write_enable,
    input  logic [4:0]  write_address,
    input  logic [31:0] write_data,
    input  logic [4:0]  read_address_a,
    input  logic [4:0]  read_address_b,
    input  logic [4:0]  read_address_c,
    output logic [31:0] read_data_a,
    output logic [31:0] read_data_b,
    output logic [31:0] read_data_c
);

    logic [31:0] entry [32];

    // One clock gate per entry
    for (genvar i = 0; i < 32; i++) begin : g_entry
        logic        entry_clk;
        logic [31:0] entry_q;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (write_enable && write_address == 5'(i)),
            .test_enable (test_mode),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_q <= write_data;
        end

        assign entry[i] = entry_q;
    end

    // Read ports
    assign read_data_a = entry[read_address_a];
    assign read_data_b = entry[read_address_b];
    assign read_data_c = entry[read_address_c];

endmodule
