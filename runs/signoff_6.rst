Release 1.1: make signoff from a clean checkout of e1940cb
==========================================================

``make -j2 signoff`` ran once, end to end, on a clean clone of commit ``e1940cb`` (RTL at
``87655eb`` with the patches of ``eco/``), with ``build/`` a link to an empty folder under
``/var/cache``. It built every level from its RTL to GDS, release 1.0's top included, applied
the ECO (``flow/eco_reset.tcl``) to release 1.0's routed top and streamed it to GDS, ran the
whole ``signoff run --record`` of the lane and the packer side by side while the ECO's hand-off
views were built, then that of ``pbc_eco``, and then the project's checks on the ECO's layout.
It started at 21:39:43 and ended at 22:32:56 (UTC), 53 minutes, and exited with status 0: the
layout of every level and the ECO to 21:47:52, the partitions' runs to 21:59:20, the top's run
from 21:59:27 to 22:28:39, the project's checks to the end. ``make signoff-release`` then ran
``signoff run --release`` on the same checkout and build, the partitions side by side from
22:37:18 (lane to 22:46:58, packer to 22:49:35) and ``pbc_eco`` from 22:49:42 to 23:16:22; it exited with status 0.
The runs' figures went to ``runs/signoff.csv``: the partitions' rows are unchanged, and the
rows of ``pbc_eco`` are new.

This is the first run of release 1.1 that passes as one command. The two earlier clean builds
(``runs/signoff_5.rst``) each stopped on a fault of the Makefile, both mended before
``e1940cb``.

Verdicts
--------

::

    make signoff (e1940cb, clean checkout):
    SIGNOFF PASS pbc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pbc_packer: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pbc_eco: 31 passed; not applicable: antenna, faults, record
    PASS  frozen       9 of 9 items passed
            note: clock_tree: frozen.except allows 1 changes
    PASS  goals        7 of 7 items passed   (cells_added 7 of at most 8, cells_moved, _removed,
                                              _resized 0, nets_rerouted 30 of at most 40,
                                              die_area_um2 97686 of at most 97700, lane 500.5
                                              triangles a thousand cycles of at least 500)
    PASS  levels       2 of 2 items passed   (build/signoff/pbc_lane and pbc_packer say PASS)
    PASS  rebuilt      3 of 3 items passed   (handoff/pbc.lef, pbc_SS.lib, pbc_FF.lib)
    PASS  ir           2 of 2 items passed
            pass drop/VDD: 1.7986 % (at most 2.25), 12.6 mV at g_lane[2].u_lane (357.48, 77.164)
            pass drop/VSS: 1.5511 % (at most 2.25), 10.9 mV at g_lane[4].u_lane (530.28, 76.78)
    PASS  power        3 of 3 items passed   (471.4 mW on the workload at TT, the partitions with
                                              76.29 and 67.77 mW from their own runs)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 199 of the die's 994 windows; --seed draws others

    signoff run --release, same checkout and build (make signoff-release):
    SIGNOFF PASS pbc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pbc_packer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pbc_eco: 32 passed; not applicable: antenna, faults
    PASS  record       22 of 22 items passed   (each figure within 2% of the rows that make signoff wrote)

=========================  ==============  ==============  ==============
figure                     ``pbc_lane``    ``pbc_packer``  ``pbc_eco``
=========================  ==============  ==============  ==============
setup slack, worst         +1.43 ps        +5.79 ps        +27.3 ps
hold slack, worst          +3.21 ps        +0.49 ps        +8.5 ps
router faults, DRC, LVS    0, pass, pass   0, pass, pass   0, pass, pass
IR drop, VDD (limit)       0.53% (0.75)    0.49% (0.75)    1.80% (2.25)
IR drop, VSS (limit)       0.51% (0.75)    0.36% (0.75)    1.55% (2.25)
power on the workload      76.3 mW         67.8 mW         471.4 mW
lines, branches covered    100%, 99.7%     100%, 100%      99.9%, 99.5%
mutants, all and control   28/30, 19/20    28/30, 19/20    28/30, 19/20
timed endpoints            24,864          56,912          119,946
=========================  ==============  ==============  ==============

Every figure of the partitions equals release 1.0's (``runs/signoff_4.rst``). The top's slack,
drop and power equal release 1.0's too; it times four endpoints more (119,946 against 119,942)
and its size check counts 140 cells more (51,490 against 51,350), since that check reads the
patched RTL's own synthesis, while the ECO added seven cells to release 1.0's routed netlist.

The top's global route in this build is release 1.0's: after the tree and repair, 1,242 tracks
on 1,174 gcell edges over the router's derated capacity, and after the hold repair 2,866 on
2,725, all on edges with free tracks (``build/pbc/detail/log.txt``).

The project's checks
--------------------

All on the ECO's layout (``ECO=1``) unless named otherwise::

    target checks (make check-targets ECO=1), against scripts/targets.pending:
      clock: latest sink 580.4 ps at SS, 380.3 ps at FF (at most 650); skew 53.7 and 47.2 ps (at most 120)
      clock: partition insertion 246.0 to 251.8 ps (lanes) and 246.9 ps (packer), published 245 within 15
      clock: trunk at SS 286.0 to 308.4 ps, OPEN on g_lane[0] 308.4, g_lane[4] 305.4, u_packer 302.9 (listed)
      flat: setup +14.1 ps at SS, hold +7.2 ps at FF, boundary hold +25.2 ps over 22 hops, both modes
      hold share: 2.58% top, 5.27% lane, 6.24% packer (under 7%); SLVT 5.6%, 3.2%, 19.9% (at most 32%)
    flat reports: hold violations across the boundaries: 0
    hand-off (make handoff ECO=1):
      check_abstract: 701.568 by 139.24 um, 572 pins, 191 M8 and M9 straps: PASS, 0 differences
      check_model: SS largest gap +0.88 ps, FF +0.59 ps: PASS, 0 figures apart by more than 2 ps
    floorplan check (make check-floorplan ECO=1): floorplan: 96 passed, 0 failed
    scan (make scan-sim ECO=1): every chain shifts and captures, PASS at the three levels
      PASS pbc chain: scan_in[6] runs through 3666 flops to scan_out[6]
      pbc: 71173 scan flops on 8 chains, 19815 cycles, 70385 of 71173 captured values predicted
    reset-x: 597 cycles checked after a 3-cycle reset from an unknown state, 0 unknown values: PASS
    index-sim: all 12 cases of the patched copy pass, reset_edge included, index checks at 3 places
    reset stage (make check-reset-stage check-reset-stage-1.0):
      PASS 6 flops fed by the synchronizer, none reaches a port or a partition reset with no
           register between                                  (release 1.1, synthesized and routed)
      PASS the check fails as expected, on 9 flops            (release 1.0, synthesized and routed)
    reset-edge-rtl: all 12 cases pass on the patched RTL; reset-edge-netlist reset_edge: pass
    gds merge bad inputs: 2 of 2 as expected
    equivalence: EQUIVALENT (exit 0) for the synthesized netlists of pbc_lane, pbc_packer, pbc
      and pbc_eco, the routed netlists of pbc_lane and pbc_packer, and the ECO's routed netlist
      against the patched synthesis

Release 1.0 from the same checkout
----------------------------------

``make signoff`` built release 1.0's top on the way, in ``build/pbc/final/``, and the ECO ran on
it. From that database, a later ``make handoff`` (without ``ECO=1``) wrote release 1.0's abstract
and timing models byte for byte equal to the ones committed with release 1.0 (``d21cf98``'s
``handoff/``, now ``handoff/1.0/``). On the same checkout and build, ``signoff run
signoff/pbc.toml --release`` (release 1.0's configuration, against those views and release
1.0's rows of ``runs/signoff.csv``) ran from 00:35:06 to 01:24:35 on seven cores, beside a CI run
on the other eight, and passed::

    SIGNOFF PASS pbc: 31 passed; not applicable: frozen, antenna, faults
    PASS  rebuilt      3 of 3 items passed   (handoff/1.0/pbc.lef, pbc_SS.lib, pbc_FF.lib)
    PASS  levels       2 of 2 items passed
    PASS  record       22 of 22 items passed (each figure within 2% of release 1.0's record)

Release 1.0 therefore still rebuilds and signs off from this checkout.

SHA-256 of the files of this build, for comparison with later builds::

    1ab251bb344ec06a88159043b185859031716eccbf644630c87193d015e9846f  build/pbc/final/pbc.def
    a76ed4c79094d30cbcc334e86bb4b463f7fb9b128b5e33efdeb8f4242e359099  build/pbc/final/pbc.gds
    72e44390419f57a4f14faa765a2de77585fe40cd6bcf6c35c6b6b932ca9fda35  build/pbc_eco/final/pbc.def
    85f377c8c9f5b39d3048f02eda43deb1c45e2ef16dc3497627f2e1e6367bcfac  build/pbc_eco/final/pbc.gds
    daaac2b303af7dcc99051fdd59eb98ef2a2a8387d1ce2cc3bf539ad3706fc9ca  build/pbc_lane/final/pbc_lane.def
    90efa1e1566966dfb0a0521eea2ca42f8f58c2dd4d0ae7a5f54011acf9267175  build/pbc_lane/final/pbc_lane.gds
    b7fc74a99762272a39d9465b899fd62dab2294e21548a873668baf8238a396cd  build/pbc_packer/final/pbc_packer.def
    8c2c374bca8dd97bd37729f1d9a79dd7d4876dfe41e8fd0accc31f743baca5b5  build/pbc_packer/final/pbc_packer.gds

Layout
------

The ECO's routed top (``make image-final-pbc-eco``, the copy at half size). Its seven new
cells stand next to the synchronizer at x 368 um in the corridor and are too small to see at
this scale; ``runs/eco_1.rst`` shows them:

.. image:: signoff_6_pbc_eco.png
