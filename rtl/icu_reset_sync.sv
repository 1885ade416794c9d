// Reset synchronizer: asynchronous assert, release after two clk edges, bypassed in test mode
module icu_reset_sync (
    input  logic clk,
    input  logic arst_n,
    input  logic test_mode,
    output logic reset
);

    logic [1:0] release_stages;

    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            release_stages <= 2'b00;
        end else begin
            release_stages <= {release_stages[0], 1'b1};
        end
    end

    assign reset = test_mode ? ~arst_n : ~release_stages[1];

endmodule
