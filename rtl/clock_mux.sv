// Clock root selection between the functional clock and the scan clock.
module clock_mux (
    input  logic functional_clock,
    input  logic scan_clock,
    input  logic select_scan,
    output logic clock_out
);

    logic select_functional;

    // Kit cells rather than inferred logic, so that the constraints and the clock
    // tree scripts find the root by instance name (mux, pin Y)
    INVx2_ASAP7_75t_L select_inverter (
        .A(select_scan),
        .Y(select_functional)
    );

    AO22x2_ASAP7_75t_L mux (
        .A1(functional_clock),
        .A2(select_functional),
        .B1(scan_clock),
        .B2(select_scan),
        .Y (clock_out)
    );

endmodule
