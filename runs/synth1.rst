First full synthesis and the FFT length
=======================================

Synthesis of the complete RTL at commit 273755a (``make synth``, LVT cells at
SS, 941 ps, four threads). The netlist has 39,747 cells, 7,755 registers and
the seven macros, with 10,264.5 um2 of area, of which 4,728.4 um2 is macros.

========================  =======  ==========
Unit                      Cells    Area (um2)
========================  =======  ==========
``u_fft``                 16,882     2,928.6
``u_fit``                  6,515       902.0
``u_peak``                 5,462       762.0
``u_fourth_power``         3,764       507.5
``u_accumulator``          2,834     3,164.3
``u_registers``            2,260       321.6
``u_laser_bridge``         1,214       180.6
``u_capture``                796     1,495.5
reset synchronizers            6         1.8
total                     39,747    10,264.5
========================  =======  ==========

The plan estimated 46,000 synthesized cells. We come out lower mainly in the
FFT (16,900 against 22,000), because its short delays (32 to 1) are kept in
flip-flops of only the bits that reach a result, and the twiddle table holds
only the 127 coefficients that a stage can address.

The estimate of synthesis itself (ideal clocks, wires by fan-out) shows a
worst slack of -118.6 ps before repair. The placed run below is the figure
that counts.

FFT length
----------

The sizing parameter is the FFT length, 256 or 128 points. With 256 points the
placed design of run ``place2`` holds 45,046 instances (cells, taps and the
seven macros) before the clock tree and hold repair, which add a few thousand
more, so the block lands near the 52,000 placed cells of the plan. Halving the
FFT would remove roughly half of its 16,900 cells and one of the four R2^2
stages, and take the block far below that figure. We therefore keep 256 points.
The RTL is written for 256 points only, and no ``FFT_POINTS`` parameter is
carried, because no unit would use it.
