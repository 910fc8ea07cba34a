Route 8: split via stacks
=========================

Run ``route8`` is route7 with the supply via stacks kept at full width up to M4 and split into
single cuts 0.228 um apart on M5 to M8 (``add_pdn_connect -split_cuts``), meant to keep every pad
above M4 narrow. We gave it only the drop and the deck (``signoff run ... --only ir,drc``). The
deck passed on its 46 windows, but the drop at the delay macro doubled:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 512 s      (only the pending row is left)
   OPEN  ir           0 of 2 items passed, 705 s
           fail drop/VDD: 5.8814 % (at most 3), 41.2 mV at u_fft.u_stage0.u_bf2.g_ram.u_delay.g_64.u_memory.u_macro (37.174, 43.008)
           fail drop/VSS: 4.622 % (at most 3), 32.4 mV at u_fft.u_stage0.u_bf2.g_ram.u_delay.g_64.u_memory.u_macro (37.174, 43.008)

From the voltage files of the three sign-off runs, the worst standard-cell pin and the worst
macro pin read:

===========================  ==========================  ==========================
Via stacks                   Worst cell pin, VDD / VSS   Delay macro, VDD / VSS
===========================  ==========================  ==========================
Full arrays (route6)         13.0 / 12.8 mV              19.3 / 12.7 mV
Five columns (route7)        14.8 / 12.6 mV              22.5 / 15.5 mV
Split above M4 (route8)      17.1 / 15.0 mV              41.2 / 32.4 mV
===========================  ==========================  ==========================

The rails barely notice the stacks, but each delay macro draws its whole current through the
stacks under one VDD and one VSS strap. Route9 therefore keeps six columns of cuts in every
stack (0.6 um pads, the widest that the deck allows on M7 and not a multiple of the M5 width)
and covers each macro column with 0.9 um straps of alternating nets 2 um apart, four over a
delay macro and eight over a bank or the capture ring.
