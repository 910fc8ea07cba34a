RTL freeze
==========

The RTL is frozen at commit 2370a67, the last commit that changed ``rtl/`` or ``macros/``. The runs
before full5 were made in an earlier history of the repository, in which the freeze was commit
94d49a1. Run full5 rebuilt the layout from the RTL of commit 2370a67 and matched their figures
exactly.
From here on an RTL change needs a reason from a report, a review or a failing test, and the
outline below stays as it is.

The outline was sized from the first full synthesis at 54% starting utilization (cells after the
scan swap plus the seven macros, over the core), as a 5:2 rectangle with the long side south.
Run ``place2`` measured 54.4% at the floorplan.

=======  ====================  ============
Outline  Width x height (um)   Area (um2)
=======  ====================  ============
Die      226.26 x 91.80        20,770.7
Core     224.10 x 89.64        20,088.3
=======  ====================  ============

The core is lower than 90 um, so the capture RAM stands in the south-west corner with the
monitor input registers east of it, as the plan allows for a low core. The die and core areas
are the sign-off figures of run ``route9`` (``runs/signoff.csv``).
