Band spine width
================

Detailed routing of run 022's global routes had not converged after 3.5 hours
on 8 threads: 49,085 markers after the first pass and 2,748 after the
eleventh, nearly all on Metal2::

    [INFO DRT-0199]   Number of violations = 2748.
    Viol/Layer      Metal2 Metal3 Metal4 Metal5
    Metal Spacing      690     85     35      3
    Short             1264    457    159     55

Cause
-----

The banks block Metal1 to Metal4, so every north-south net passes the spine
on Metal2 or Metal4. Counted from the pins of the placed partition, 1,020 and
1,034 nets crossed the lines at y = 1,000 and 1,100 um (between the write in
flight and channel B), against 846 vertical tracks in the 203 um spine. Most
of them (about 700) join cells of the pipeline itself, which a strip that
narrow stretches over its whole height. Run 022 had reached 0 overflow only
by giving the global router every Metal2 track, so it put two vertical routes
on Metal2 for each one on Metal4 and left the cells' pin access no room.

Holding back Metal2 on the same placement overflowed at global routing:

=====================================  ===========
Adjustments Metal2, Metal3, 4, 5       overflow
=====================================  ===========
0.35, 0.3, 0.1, 0.1                    14,819
0.65, 0.5, 0.15, 0.15                  43,502
=====================================  ===========

Both maps put the overflow in the spine and over banks 1 and 2 between
y = 600 and 1,100 um, where routes detoured across the banks.

Fix
---

* The partition is 1,105.44 um wide, which makes the spine 300 um wide
  (1,250 vertical tracks on Metal2 and Metal4).
* The north band is cut to the table's 52 rows and ten more, so the die is
  1,837.08 um tall.
* Global placement targets a density of 0.56 over the larger core.
* Global routing holds back 20% of Metal2 and Metal3 and 5% of Metal4 and
  Metal5.

The partition then stands at 48.5% utilization after global routing, against
56% within one point. That miss is listed in signoff/pending. On this
outline the crossing counts stay the same (1,088 and 1,077 at y = 1,000 and
1,100 um); only the tracks grew.

Results
-------

===============================  ==================  ==================
Figure                           run 022 (203 um)    run 023 (300 um)
===============================  ==================  ==================
die (um)                         1,009.44 x 1,882.44 1,105.44 x 1,837.08
global route overflow            0                   0
Metal2 / Metal4 usage            50.9% / 32.5%       49.0% / 29.3%
WNS at global route, slow (ns)   -0.495              -0.036
hold at global route, fast (ns)  -0.302              -0.385
first routing pass               49,085 in 14 min    22,345 in 4 min
detailed routing                 2,748 after 3.5 h   0 after 16 min
utilization after global route   56.7%               48.5%
===============================  ==================  ==================

Markers after each pass of run 023: 22,345, 14,946, 13,747, 1,165, 142, 19,
13, 13, 0 (10 threads).

.. image:: 023-band-spine.png

Timing at global route is from the router's estimates. The hold misses at
fast are scan paths between neighbouring table entries, whose clock gates
are 0.6 ns apart on the estimated clock wires. They are repaired by the ECO
stage on the extracted partition.
