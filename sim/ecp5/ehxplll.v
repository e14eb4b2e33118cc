// ---------------------------------------------------------------------------
// ehxplll.v : EHXPLLL phase-locked loop simulation model
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

module EHXPLLL #(
    parameter CLKI_DIV         = 1,
    parameter CLKFB_DIV        = 1,
    parameter CLKOP_DIV        = 8,
    parameter CLKOS_DIV        = 8,
    parameter CLKOS2_DIV       = 8,
    parameter CLKOS3_DIV       = 8,
    parameter CLKOP_ENABLE     = "ENABLED",
    parameter CLKOS_ENABLE     = "DISABLED",
    parameter CLKOS2_ENABLE    = "DISABLED",
    parameter CLKOS3_ENABLE    = "DISABLED",
    parameter CLKOP_CPHASE     = 0,
    parameter CLKOS_CPHASE     = 0,
    parameter CLKOS2_CPHASE    = 0,
    parameter CLKOS3_CPHASE    = 0,
    parameter CLKOP_FPHASE     = 0,
    parameter CLKOS_FPHASE     = 0,
    parameter CLKOS2_FPHASE    = 0,
    parameter CLKOS3_FPHASE    = 0,
    parameter FEEDBK_PATH      = "CLKOP",
    parameter CLKOP_TRIM_POL   = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL   = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA  = "DIVA",
    parameter OUTDIVIDER_MUXB  = "DIVB",
    parameter OUTDIVIDER_MUXC  = "DIVC",
    parameter OUTDIVIDER_MUXD  = "DIVD",
    parameter PLL_LOCK_MODE    = 0,
    parameter PLL_LOCK_DELAY   = 200,
    parameter STDBY_ENABLE     = "DISABLED",
    parameter REFIN_RESET      = "DISABLED",
    parameter SYNC_ENABLE      = "DISABLED",
    parameter INT_LOCK_STICKY  = "ENABLED",
    parameter DPHASE_SOURCE    = "DISABLED",
    parameter PLLRST_ENA       = "DISABLED",
    parameter INTFB_WAKE       = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // The feedback is taken as ideal, so CLKFB is not used. The VCO period
    // follows from the measured CLKI period and the dividers, and each
    // output's phase is taken relative to CLKOP in VCO cycles, CPHASE whole
    // and FPHASE in eighths.

    // -----------------------------------------------------------------------
    // Lock settings
    // -----------------------------------------------------------------------
    localparam LOCK_CYCLES = 16;
    localparam TOLERANCE   = 0.002;

    // -----------------------------------------------------------------------
    // Input period measurement
    // -----------------------------------------------------------------------
    realtime last_edge    = 0.0;
    realtime input_period = 0.0;
    realtime vco_period   = 0.0;
    integer  stable       = 0;
    integer  generation   = 0;
    reg      running      = 1'b0;

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            stable     = 0;
            running    = 1'b0;
            LOCK      <= 1'b0;
            generation = generation + 1;
        end else begin
            if (last_edge > 0.0) begin
                if (input_period > 0.0 &&
                    ($realtime - last_edge) > input_period * (1.0 - TOLERANCE) &&
                    ($realtime - last_edge) < input_period * (1.0 + TOLERANCE))
                    stable = stable + 1;
                else begin
                    stable = 0;
                    if (running) begin
                        running    = 1'b0;
                        LOCK      <= 1'b0;
                        generation = generation + 1;
                    end
                end
                input_period = $realtime - last_edge;
            end
            last_edge = $realtime;

            if (!running && stable >= LOCK_CYCLES) begin
                vco_period = input_period * CLKI_DIV / (CLKFB_DIV * feedback_div(0));
                running    = 1'b1;
                generation = generation + 1;
                LOCK      <= 1'b1;
            end
        end
    end

    // Loss of the reference stops the outputs after four missing periods
    always begin
        #1000;
        if (running && input_period > 0.0 && ($realtime - last_edge) > 4.0 * input_period) begin
            running    = 1'b0;
            LOCK      <= 1'b0;
            stable     = 0;
            generation = generation + 1;
        end
    end

    function integer feedback_div;
        input integer unused;
        begin
            if (FEEDBK_PATH == "CLKOS")
                feedback_div = CLKOS_DIV;
            else if (FEEDBK_PATH == "CLKOS2")
                feedback_div = CLKOS2_DIV;
            else if (FEEDBK_PATH == "CLKOS3")
                feedback_div = CLKOS3_DIV;
            else
                feedback_div = CLKOP_DIV;
        end
    endfunction

    // -----------------------------------------------------------------------
    // Output generators
    // -----------------------------------------------------------------------
    task automatic generate_output;
        input integer  output_index;
        input integer  divider;
        input integer  cphase;
        input integer  fphase;
        integer        my_generation;
        realtime       half;
        realtime       offset;
        begin
            my_generation = generation;
            half   = vco_period * divider / 2.0;
            offset = vco_period * ((cphase - CLKOP_CPHASE) + (fphase - CLKOP_FPHASE) / 8.0);
            while (offset < 0.0)
                offset = offset + 2.0 * half;
            #(offset);
            while (running && generation == my_generation) begin
                drive(output_index, 1'b1);
                #(half);
                drive(output_index, 1'b0);
                #(half);
            end
            if (!running)
                drive(output_index, 1'b0);
        end
    endtask

    task automatic drive;
        input integer output_index;
        input         level;
        begin
            // ENCLKOx act only with dynamic clock enables, which this
            // design does not configure, so the static enables gate here.
            case (output_index)
                0: CLKOP  = level & (CLKOP_ENABLE  == "ENABLED");
                1: CLKOS  = level & (CLKOS_ENABLE  == "ENABLED");
                2: CLKOS2 = level & (CLKOS2_ENABLE == "ENABLED");
                default: CLKOS3 = level & (CLKOS3_ENABLE == "ENABLED");
            endcase
        end
    endtask

    initial begin
        CLKOP  = 1'b0;
        CLKOS  = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
        LOCK   = 1'b0;
    end

    always @(posedge running) if (CLKOP_ENABLE  == "ENABLED") generate_output(0, CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_FPHASE);
    always @(posedge running) if (CLKOS_ENABLE  == "ENABLED") generate_output(1, CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE);
    always @(posedge running) if (CLKOS2_ENABLE == "ENABLED") generate_output(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
    always @(posedge running) if (CLKOS3_ENABLE == "ENABLED") generate_output(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);

    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = CLKOP;

endmodule
