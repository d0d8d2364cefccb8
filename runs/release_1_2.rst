Release 1.2: three RTL mends laid out again
===========================================

Three faults broke rules of the interface on legal input at 24 and at 72
slices, and were mended at their causes in ``3596404``:

* A sweep began while the edge finder's last mission code still waited on the
  code port, because ``sweep_seq`` waited only for the edge finder, whose
  busy flag fell once the code had moved into the port's register. With the
  PHY holding that code, ``phy_own`` rose with a mission code on the port and
  the slice's first code waited behind it. ``sweep_begin`` now also waits on
  ``phy_code_valid``.
* On BIST entry the edge finder's mission buffer kept its output register, as
  if it were a port offer, and the code port took that code in BIST. The
  buffer now drops an output register that is not the port's offer, neither
  buffer loads in BIST, and the code port takes no mission code in BIST.
* In a core reset ``mc_busy`` fell one cycle before ``phy_own``, because the
  agent reset its ``sch_owned`` and ``mc_busy`` registers one cycle before the
  partition cleared ``phy_own``. Both registers now have no reset and follow
  ``sch_owned``, so ``mc_busy`` falls two edges after ``phy_own`` (E1+8 after
  E1+6 for a channel whose window stays open).

The benches of ``cf2b9aa`` fail on the old RTL (``31e2812``) in
``bmm_chan_tb`` backpressure and mbist and in ``bmm_top_tb`` reset_core, mbist
and code_hold, at 24 and at 72 slices, and pass on the new RTL::

    [1682] FAIL code_hold: channel 6 owns while the trained code for pad 71 waits on the code port since cycle 1662
    held trained code: new offers after BIST entry at cycle 19717: record at 19717, trained code at 19754
    [2396] FAIL mc_busy 00000000, phy_own two cycles earlier 01111111, rst_n 0

The RTL change moves cells in both levels, so both were built again from
synthesis: partition run 17 and top run 12, 8 threads, ``make -j2
bmm_chan-final bmm_chan-views bmm_top-final bmm_top-views ir-final`` in a
clean clone with an empty ``build/``.

Partition run 17
----------------

Synthesis gave 24,652 cells (run 16: 24,615). The tree, global routing and
the ECO's rounds came out as follows::

    cts: port registers -5.5 to +7.8 ps from the mean at FF after 83 delay buffers (7 taken out again) and 9 raised leaves
    eco: round 0 setup -34.7 ps (TNS -116.6), hold -7.4 ps at fast, 7.7 ps at slow, 6 slew and 0 capacitance violations
    eco: round 1 setup -36.1 ps (TNS -60.1), hold -3.6 ps at fast, 14.2 ps at slow, 0 slew and 0 capacitance violations
    eco: round 2 setup -1.6 ps (TNS -2.9), hold 3.0 ps at fast, 14.3 ps at slow, 0 slew and 0 capacitance violations
    eco: swap pass 0 swapped 324, setup 2.1 ps (TNS 0.0), hold -0.6 ps at fast, 14.3 ps at slow
    eco: round 3 setup 10.4 ps (TNS 0.0), hold 3.1 ps at fast, 14.3 ps at slow, 3 slew and 0 capacitance violations
    check: the ECO result misses 3 slew and 0 capacitance violations

(The swap line is timed with the PHY inputs at 700 ps and -16 ps, the round
lines at 680 ps and -12 ps.) The last round's routing left the net of
``u_phy_port.read_data[5]/QN`` over the 320 ps slew limit at SS, 329.8 ps at
the hold buffer that it drives, with no round left to repair it. The stage
judges a slew miss but fails only when a round was also discarded, so it
wrote ``eco.odb``, and sign-off would have failed the electrical check.

A new stage after the ECO, ``flow/eco_slew.tcl`` (``7414ede``), takes the
driver of every net over a slew or capacitance limit one threshold voltage
faster in the same footprint, so no cell moves and no wire changes, and fails
when a violation is left or setup or hold get worse::

    eco_slew: eco.odb has 3 slew and 0 capacitance violations, setup 10.4 ps, hold 3.1 ps at fast, 14.3 ps at slow
    eco_slew: u_phy_port.read_data[5] SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
    eco_slew: 1 swaps, 0 slew and 0 capacitance violations, setup 10.4 ps, hold 3.1 ps at fast, 14.3 ps at slow

Its bad input, a copy whose ``read_data[5]`` is already SLVT and whose output
net carries four times its capacitance, fails as it should::

    check: the slew ECO misses 3 slew and 1 capacitance violations

=========================================  ==================  ==================
Figure                                     Run 16 (1.1)        Run 17 (1.2)
=========================================  ==================  ==================
cells after synthesis                      24,615              24,652
global route setup at SS                   -106.2 ps (-3,762)  -49.0 ps (-422)
global route hold at FF                    -1.0 ps             -0.1 ps
ECO round 0 setup at SS                    -105.0 ps           -34.7 ps
ECO rounds                                 2                   3
VT swaps at the ECO's end                  146                 324
=========================================  ==================  ==================

The partition's drop at one clock buffer
----------------------------------------

Sign-off passes every partition check but one::

    FAIL  ir           1 of 2 items passed, 576 s
            fail drop/VDD: 0.83857 % (at most 0.8), 5.87 mV at clkbuf_2_2_0_clk_regs (96.768, 57.51)

Release 1.1 read 0.468%. The power is the same (29.56 mW against 29.43 mW).
``clkbuf_2_2_0_clk_regs``, a level-2 tree buffer (``BUFx16f`` SLVT, 30 uW),
stands at x = 96.2 to 97.4 um in the rows beside the ECC SRAM's west halo
edge (97.52 um). Above the PHY strip every second M5 pair is cut, so the
nearest pair there stands at 92.77 um, and the buffer sits at the end of M1
and M2 rail stubs 4.6 um long. The grid adds an extra pair only in front of
an SRAM's pin edge, and the ECC SRAM's pins face east. Run 16's database is
no longer at hand, so where its cells stood there is not known. The flow's
own analysis at the tree stage (its own activity, 22.1 mW) reads 0.610% at
the same buffer.

The row stands in ``signoff/pending`` under ``bmm_chan:ir:drop/VDD``, and the
own clock-buffer checks that read the same voltages, ``clock-ir-bmm_chan``
and ``clock-ir-sum``, stand there too.

The fix tried: an extra M5 pair 0.45 um outside every SRAM halo edge that
faces rows, wherever the nearest full-height pair is more than 1 um away,
not only in front of pin edges. The partition alone was built with it from
synthesis (8 threads). The floorplan adds one pair, at 96.76 um beside the
ECC SRAM, and the flow's analysis at the tree stage reads 0.333% at worst
(at ``clkbuf_3_2__f_u_map.store.dq_high.capture_clock``), against 0.610% on
run 17. Its ECO then stopped twice in the first round's search for hold pads,
with the same assertion in the timer after the hold repair::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    stl_vector.h:1149: ... sta::TableBlock<sta::Edge>* ... Assertion '__n < this->size()' failed.
     7# sta::Properties::getProperty(sta::PathEnd*, std::basic_string_view<char, std::char_traits<char> >)

The fix therefore stays out of the release, which was not built again with
it. Why the timer fails there is not known.

Top run 12
----------

The top was built on run 17's views. Synthesis gave 20,610 of its own cells
(run 11: 20,625). Its ECO ran three rounds, none discarded. The first round's
router needed 21 iterations to clear its last M3 spacing violation::

    eco: round 0 setup -22.5 ps (TNS -58.4), hold 4.0 ps at fast, 24.3 ps at slow, 2 slew and 0 capacitance violations
    eco: round 1 setup -23.5 ps (TNS -23.5), hold 4.3 ps at fast, 28.1 ps at slow, 0 slew and 0 capacitance violations
    eco: round 2 setup 5.9 ps (TNS 0.0), hold 4.2 ps at fast, 28.1 ps at slow, 0 slew and 0 capacitance violations
    eco_slew: 0 swaps, 0 slew and 0 capacitance violations, setup 5.9 ps, hold 4.2 ps at fast, 28.1 ps at slow

The last miss before round 2 was ``u_guard_check.offered[6]``, which the
resizer mended with one VT swap.

Sign-off and own checks
-----------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at ``2b6ba21`` found every
stage current and took 44 minutes. Its summary (long lines cut)::

    signoff-bmm_chan     OPEN        597 s  SIGNOFF OPEN bmm_chan (not signed off): 27 passed; open: ir; ...
    signoff-bmm_top      OPEN       2005 s  SIGNOFF OPEN bmm_top (not signed off): 28 passed; open: levels; ...
    flat-timing          FAIL       1819 s  FLAT TIMING FAIL: 9 of 9 corner and mode sessions timed, 2 misses
    utilization-bmm_chan PASS          1 s  UTILIZATION PASS: bmm_chan 52.61% against 53% +- 1
    vt-share-bmm_chan    PASS          3 s  SLVT SHARE PASS: bmm_chan 6.9% SLVT against at most 32%
    vt-share-bmm_top     PASS          7 s  SLVT SHARE PASS: bmm_top 2.8% SLVT against at most 32%
    port-skew-bmm_chan   PASS        105 s  PORT SKEW PASS: bmm_chan port registers within 9.5 ps of the mean at FF, ...
    gatesim-bmm_chan     PASS         85 s  scan_shift_sim: SCAN SHIFT PASS: 17 chains in 53 s
    gatesim-bmm_top      PASS        533 s  scan_shift_sim: SCAN SHIFT PASS: 144 chains in 209 s
    clock-ir-bmm_chan    OPEN          3 s  CLOCK IR FAIL
    clock-ir-bmm_top     OPEN         11 s  CLOCK IR FAIL
    clock-ir-sum         FAIL         18 s  CLOCK IR SUM PASS
    own-checks-bad-inputs PASS       1761 s  BAD INPUTS PASS: every own check failed on its bad input
    SIGNOFF SUMMARY FAIL

The top's only open check is ``levels``, which reads the partition's OPEN.
Two rows of ``signoff/pending`` did not match the outcome:

* ``clock-ir-sum`` had been listed before the run, on the expectation that
  the partition's 0.839% would break the sum. It passes at 1.522% (VDD, at
  ``u_chan3/clkbuf_2_2_0_clk_regs``, top 0.684% and partition 0.839%) and
  1.526% (VSS), so its row was taken out.
* Flat timing misses hold at FF in ``func`` and ``mbist`` and had no row::

      Startpoint: phy_rdata[3701] (input port clocked by clk)
      Endpoint: u_chan6/u_phy_port.read_data[245]
                -0.59   slack (VIOLATED)

  The path runs through the top's port buffer, three hold buffers and the
  partition's port buffer. The partition repairs hold on its PHY inputs with
  them at -12 ps, and the ECO's swap checks -16 ps only on the paths that
  it swaps, so nothing in the partition's flow holds this input at the
  window that flat timing asks. Setup at SS is +9.1 ps (release 1.1:
  +4.7 ps). The row was added with this figure.

``80cc914`` carries both changes, and ``make signoff THREADS=8`` ran again
there on the same build, in 43 minutes. Every figure equals the first run's,
and the record check now compares them with ``runs/signoff.csv`` and
passes::

    signoff-bmm_chan     OPEN        618 s  SIGNOFF OPEN bmm_chan (not signed off): 28 passed; open: ir; ...
    signoff-bmm_top      OPEN       1891 s  SIGNOFF OPEN bmm_top (not signed off): 29 passed; open: levels; ...
    flat-timing          OPEN       1817 s  FLAT TIMING FAIL: 9 of 9 corner and mode sessions timed, 2 misses
    clock-ir-bmm_chan    OPEN          3 s  CLOCK IR FAIL
    clock-ir-bmm_top     OPEN         10 s  CLOCK IR FAIL
    clock-ir-sum         PASS         13 s  CLOCK IR SUM PASS
    own-checks-bad-inputs PASS       1699 s  BAD INPUTS PASS: every own check failed on its bad input
    SIGNOFF SUMMARY OPEN: every miss stands in signoff/pending

The other steps (utilization, SLVT share, port skew, gatesim at both levels)
passed with the first run's figures.

=========================================  ==================  ==================
Figure                                     Release 1.1         Release 1.2
=========================================  ==================  ==================
partition setup at SS, sign-off            +6.3 ps             +9.7 ps
partition hold at FF, sign-off             +0.2 ps             +0.9 ps
partition power, sign-off                  29.43 mW            29.56 mW
partition VDD drop, sign-off               0.468%              0.839%
partition SLVT share                       7.0%                6.9%
port registers at FF                       9.0 ps              9.5 ps
top setup at SS, sign-off                  +17.5 ps            +5.5 ps
top hold at FF, sign-off                   +4.3 ps             +7.1 ps
top power, sign-off                        249.39 mW           250.42 mW
flat setup at SS                           +4.7 ps             +9.1 ps
flat hold at FF                            +0.7 ps             -0.6 ps
top clock-buffer IR share                  1.353%              1.360%
clock-buffer IR sum, both levels           1.459%              1.526%
=========================================  ==================  ==================

``signoff run --record`` wrote the figures to ``runs/signoff.csv``. The IR
maps ``ir_*_signoff_*.png`` and the layout pictures were drawn again from
this release. ``signoff run --release`` was not run, since rows stay open.
