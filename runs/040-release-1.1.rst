Release 1.1: clean make signoff and release run
===============================================

Run 040 is ``make signoff THREADS=8`` on a fresh clone of commit bd17594 in
a checkout with the specification's lock beside it, the build folder empty:
both levels from the RTL (frozen for release 1.1 at 0d5f8ae) to GDS with
their ECOs, the whole ``signoff run`` of each with ``--record``, every own
check, the IR and EM reports and the BIST summary. The clone was made at
ba41987 and brought to bd17594 a minute after the start, before any stage had
read the files that changed (the pending list and run records). It took 81
minutes (detailed routing 12 threads): partition global placement 80 s,
clock tree 317 s, global route 41 s, detailed route 984 s, ECO 189 s; top
clock tree 217 s, route 549 s, ECO 314 s. The partition's sign-off ran
beside the top's layout.

Verdicts
--------

* ``aff_band``: **SIGNOFF PASS**, 29 checks passed, lock included.
* ``aff_top``: **SIGNOFF OPEN**, 29 checks passed, levels and lock included,
  the kit's extra DRC rules included (drc 1,160 s); open: goals::

      fail power_mw: 97.601 (at most 95) [open: ...]

* Own checks: four-state, scan shift, EM, flat timing, floorplan, correlation
  and the BIST of both final netlists passed; ``buffer-chains`` failed on the
  partition, so ``make signoff`` ended with exit 2::

      buffer_chains: aff_band: 100 paths, 847 sg13g2_buf_1 in all, 100 paths with two or more in series, longest series 7
      buffer_chains: FAIL aff_band: 7 sg13g2_buf_1 in series on the path from s2_forward[12]$_DFF_P_ to s3_own_live$_DFF_P_
      buffer_chains: PASS aff_top: no sg13g2_buf_1 in series

  Every ``sg13g2_buf_1`` in the partition (1,752) is a ``place*`` buffer of
  timing-driven global placement, which keeps its buffers ahead of the
  placement stage, where the repair no longer uses the cell. Run 042 ran
  global and detailed placement of run 040's partition again with the cell
  kept out of global placement too: none was left, 3,247 ``sg13g2_buf_2``
  stood in their place, and the cell area at detailed placement rose from
  382,049 to 386,981 um2 (51.8 to 52.5%), which would end the partition near
  57.1%, over its 57% bound. Both misses stand in the pending list.

Figures
-------

=====  ======  ===========================  ===========================
Mode   Corner  aff_band setup / hold (ns)   aff_top setup / hold (ns)
=====  ======  ===========================  ===========================
func   slow    +0.406 / +0.175              +1.701 / +0.246
func   typ     +2.771 / +0.105              +3.250 / +0.167
func   fast    +3.052 / +0.050              +3.774 / +0.120
bist   slow    +0.406 / +0.175              +1.701 / +0.246
bist   typ     +2.771 / +0.105              +3.250 / +0.167
bist   fast    +3.052 / +0.050              +3.774 / +0.120
shift  slow    +19.073 / +0.175             +6.251 / +0.246
shift  typ     +22.568 / +0.105             +7.797 / +0.167
shift  fast    +24.575 / +0.050             +8.629 / +0.120
=====  ======  ===========================  ===========================

TNS is 0 everywhere. Flat timing across both levels: setup +0.406 ns (func
and bist, slow), +6.251 ns (shift, slow), +3.841 ns (func and bist, fast),
+8.629 ns (shift, fast); hold +0.175 ns at slow and +0.050 ns at fast.

=======================  =====================  =====================
Item                     aff_band               aff_top
=======================  =====================  =====================
die                      961.92 x 1,905.12 um   4,007.52 x 2,215.50 um
die area                 1,832,573 um2          8,878,661 um2
cells over free core     56.4%
placed cells, area       22,902, 415,688 um2    15,953, 312,683 um2
tie cells                813                    445
power (workload)         21.33 mW               97.60 mW
clock latency, slow      1.63 ns                2.66 ns
port skew, func slow     0.187 ns               0.337 ns
clock slew, typical      78 ps                  92 ps
IR at 1.0, VDD / VSS     0.054% / 0.055%        0.233% / 0.238%
EM at 1.25, worst        0.866 (Metal1)         0.822 (Metal1)
correlation, 100 worst   +0.0 ps, slews 0.0%    -0.0 ps
DRC, LVS                 0, pass                0 (extra rules), pass
=======================  =====================  =====================

IR at 1.25 times summed over the levels: VDD 0.358%, VSS 0.366% (limit 2%).

The partition's worst path runs from ``s2_forward[12]`` to ``s3_own_live``
through nine ``sg13g2_buf_1`` fan-out buffers of global placement. The
top's worst path no longer touches the register file: it runs 10.4 ns from
band 0's observation FIFO fill count to ``u_obs_ingress.issue_time[7]``
across the strip, through 18 wire and fan-out buffers (``sg13g2_buf_8`` and
``sg13g2_buf_2``).

The partition's banks tap the clock pin's net 1.06 to 1.44 ns before the
registers' mean at slow. The top's trunks needed no delay cell (the near
trunks on ``sg13g2_buf_4`` and ``sg13g2_buf_8`` stages), and each register
region took one ``sg13g2_dlygate4sd3_1`` to meet the partition's 1.51 ns
latency, where release 1.0's took two against 2.15 ns.

.. image:: 040-band-route.png
   :width: 300

.. image:: 040-top-route.png
   :width: 600

Release run
-----------

In the same checkout after run 040, brought to commit 262db46 (the pending
list's figures and a run record, no build input), with the lock beside it:

* ``signoff run signoff/aff_band.toml --release``: **SIGNOFF PASS**, 30
  checks passed, lock and record included.
* ``signoff run signoff/aff_top.toml --release``: **SIGNOFF FAIL**, 30 checks
  passed (lock, levels, record and the extra DRC rules included), failed:
  goals, the power goal that the release bars do not let stand open::

      fail power_mw: 97.601 (at most 95) [open: 97.60 mW against release 1.1's 95 mW ...]

``make handoff`` from run 040, in that checkout, gathered 77 files; the SHA-256 of its
``SHA256SUMS`` is
``217ae829f875d1ad1be56f262ce488c090af5d5e561c6d72522809d25bd1816d``, and
``sha256sum -c`` passes on it.

Not run
-------

The strict antenna deck was not run on either level.
