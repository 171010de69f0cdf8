First synthesis and the choice of TAPS
======================================

Runs P1 and P2 of the run table. The full RTL of the dish partition was synthesized at
the slow corner with registers kept by name, once for each filter length allowed by the
specification.

======  ==================  =======  ===============  =======  ===================
TAPS    cells with buffers  buffers  without buffers  flops    standard-cell area
======  ==================  =======  ===============  =======  ===================
2       38,010              1,623    36,387           5,553    576,947 um2
3       41,471              1,493    39,978           5,793    619,397 um2
4       44,790              1,616    43,174           6,033    659,015 um2
======  ==================  =======  ===============  =======  ===================

Every count is about twice the planned 20,000 instances. The filter length moves the
count by about 3,400 cells a tap, while the storage fixed by the specification does not
move at all: the receive FIFO, two 24-sample staging FIFOs of 32 bits, the 32-bit
write-index views and counters, and the pipeline registers of twelve to sixteen
multipliers. Flip-flops alone are 282,000 um2 (5,754 ``sg13g2_dfrbpq_1``).

We set TAPS to 2, the value nearest the planned size, as the specification's sizing
rule asks. The cost is in the filter, not in throughput: at a half-sample fractional
delay and 0.4 of the sample rate a two-tap interpolator has a gain of 0.31 against 0.62
for three taps. The design review table lists this as an accepted consequence.

P2 placed the TAPS = 3 netlist on a core grown to 2025.6 x 907.2 um to keep 52%
utilization: clk_dsp slack +0.361 ns, clk_pkt +0.986 ns, 48.9% placed. The worst
clk_dsp path runs from the alignment buffer's read data (5.54 ns clock-to-output with
the derate) through 0.67 ns of repair buffers into the read data register.

Not run here: the clock tree, routing and the fast corner.
