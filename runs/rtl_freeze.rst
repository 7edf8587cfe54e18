RTL freeze
==========

The RTL is frozen as it stands since commit a4f3199, the last that changed
``rtl/``, after the first full pass through routing and sign-off at both levels
(``first_pass.rst``). That pass called for no RTL change: every fix it
found lay in the constraints, the layout scripts or the partition views. From
now on an RTL change needs a reason from a report, a review or a failing test,
and that reason goes in its commit message.

At freeze the testbench's twelve runs reach 100% of the lines and branches at
both levels, with one exclusion (the BIST mismatch branch, which only a faulty
macro reaches), and CI runs sign-off's coverage check at both levels.

Frozen outline
--------------

The outline below is fixed from now on. It is written by ``floorplan/rsd_top.py``
from the partition's abstract, and ``make top-floorplan-check`` checks the
channels, pins and margins of every placed top against it.

=====================================  ==============================================
Item                                   Value
=====================================  ==============================================
die bounding box                       (0, 0) to (3,322.00, 3,223.00) um,
                                       10,706,806 um2
notch, south-east, kept free           (1,693.44, 0) to (3,322.00, 1,031.52) um,
                                       1,679,892 um2
die area without the notch (the L)     9,026,914 um2
core                                   (35.04, 11.34) to (3,312.00, 3,213.00) um
partition outline                      1,618.56 x 1,020.60 um, 1,651,902 um2
``u_line0``, ``u_line1``               (35.04, 2,132.34) and (1,693.44, 2,132.34), MX
``u_line2``, ``u_line3``               (1,693.44, 1,071.84) and (35.04, 11.34), R0
top core                               (35.04, 1,071.84) to (1,653.60, 2,092.44) um
channels between partitions            39.84 um (vertical), 39.90 um (horizontal)
header band                            (35.04, 3,152.94) to (3,312.00, 3,213.00) um
supply taps                            ten on TopMetal2 along the north edge,
                                       30 um wide, VDD at x = 168, 832, 1,496,
                                       2,160, 2,824 and VSS at x = 500, 1,164,
                                       1,828, 2,492, 3,156 um
=====================================  ==============================================

The four reference macros stand in a column at x = 569.12 um, at y = 1,893.10
(R0), 1,587.56 (MX), 1,381.90 (R0) and 1,076.36 um (MX). They may still move
inside the top core, since the outline does not depend on them.
