// Two-register synchronizer for a level from another clock domain.
module sync_cell (
    input  logic clock,
    input  logic data_in,
    output logic data_out
);

    logic first_stage;

    // No reset: the input is flushed through in two cycles, well inside every reset
    always_ff @(posedge clock) begin
        first_stage <= data_in;
        data_out <= first_stage;
    end

endmodule
