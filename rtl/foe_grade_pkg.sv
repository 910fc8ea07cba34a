// Builds: FOE_FAST selects the 1.25 GHz grade, FOE_R13 release 1.3 of the 1.0625 GHz part,
// FOE_COMPACT release 3.0, release 1.3's function in the compact outline, and FOE_SIXMACRO
// release 3.1, release 3.0 with both FFT stage-0 delays in one memory
package foe_grade_pkg;

    // A unit reads only its own choices, so a unit linted alone leaves the others unused
    /* verilator lint_off UNUSEDPARAM */

`ifdef FOE_FAST
    localparam bit FastGrade = 1'b1;
`else
    localparam bit FastGrade = 1'b0;
`endif

`ifdef FOE_SIXMACRO
    localparam bit SixMacro = 1'b1;
`else
    localparam bit SixMacro = 1'b0;
`endif

    // Release 3.1 has release 3.0's function
`ifdef FOE_COMPACT
    localparam bit Compact = 1'b1;
`else
    localparam bit Compact = SixMacro;
`endif

    // Release 3.0 has release 1.3's function
`ifdef FOE_R13
    localparam bit Release13 = 1'b1;
`else
    localparam bit Release13 = Compact;
`endif

    // ID register of the 1.25 GHz grade and releases 1.3, 3.0 and 3.1
    localparam bit OwnId = FastGrade || Release13;
    localparam logic [31:0] OwnIdValue = FastGrade ? 32'h464F_4520 : SixMacro ? 32'h464F_4531 :
                                         Compact ? 32'h464F_4530 : 32'h464F_4503;

    // Fourth power
    localparam bit SquareProductStage = FastGrade;
    localparam bit QuarticSumStage = FastGrade;
    localparam bit WindowSumStage = FastGrade;

    // Twiddle multipliers of FFT stages 0 to 2
    localparam bit TwiddleSumStage = FastGrade;

    // Release 1.3: the peak's running maximum on a clock gate of its own, opened by a write-back
    localparam bit PeakRunningGate = Release13;

    /* verilator lint_on UNUSEDPARAM */

endpackage
