// ===========================================================================
// gate_edges.sv    Clock gate output edge checker
// ===========================================================================
// Bound into every clock_gate wrapper by tests/unit/gated_units.sh. A gated
// clock may rise only while the wrapper's clock input is high, that is on a
// rising edge of the free clock. A gate clocked from an inverted clock
// passes its edges half a cycle early, which the bench's outputs do not
// show in a zero-delay simulation.

module gate_edges (
    input clk,
    input gclk
);

    longint unsigned edges = 0;
    longint unsigned faults = 0;

    always @(posedge gclk) begin
        edges = edges + 1;
        if (clk !== 1'b1) begin
            faults = faults + 1;
            if (faults <= 3) begin
                $display("UNIT FAIL gate %m: gated clock rose at %0t with the clock input at %b", $time, clk);
            end
        end
    end

    final begin
        $display("GATE %m edges %0d faults %0d", edges, faults);
    end

endmodule

bind clock_gate gate_edges u_gate_edges (
    .clk  (clk),
    .gclk (gclk)
);
