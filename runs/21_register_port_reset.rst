Register port across a core reset, and a rebuild of both revisions
=====================================================================

Run 21 lays out both levels again on a new machine from an empty build
folder, after one RTL change to the register port. The lane's RTL did not
change, and it reproduced run 20 exactly. The top was built from synthesis
with the commits named below.

RTL change (e29557f)
--------------------

Two failing cases at reg_clk 5.0 ns and core_clk 889 ps:

- A COMMAND write raised at a reg_clk edge, with ``core_rst_n`` low for one
  core cycle 50 ps later, was taken by the port on the next reg_clk edge and
  crossed after the core domain had left reset. The core told a stale
  request only by the level it saw when it left reset, so it performed the
  write with the cleared staging row. Row 347 read 0 in every lane.
- A read of ID whose acknowledge was already in the reg_clk synchronizer when
  a core reset took hold returned 0, because the reset cleared the core's
  read word before the port captured it.

The port now counts its reg_clk edges in a Gray code. The core domain keeps
the count seen with its last low reset sample as a mark and sends it to the
port after the reset, and serves nothing until the port answers. The port
acknowledges a request raised at or before the mark itself, with a read
word of 0. The core's read word has no reset.

The bench's ``core_reset`` run now sends 22 requests raised before short
resets (all six tables, STAGE_1, STATUS read and write, CONTROL) and 6
raised after them, and the ``write_reset`` run sweeps a 30 ns reset over
100 positions against reads of ID and a staging word. On the RTL before the
change the two runs failed (for example ``lane 0 word 0 reads 00000000,
expected the old d55ef54d`` and ``reg_ack seen ... while core_rst_n was
low, with reg_rdata 00000000, expected dfe00008``). On the changed RTL all
twelve runs pass. Two mutants that the changed bench left alive (top 22, an
ESI write-data bit in lane 3, and lane 4, an address bit of group bank 0)
got read-back tests of their own in the ``reads`` run (c0f61c6, b19a552).

Other changes
-------------

- The top's shift SDC times ``scan_en`` as an input (4.0 ns, 0 ns) instead
  of holding it at 1.
- The hold stage repairs the lanes' clock pins against 14 ps (B0 18 ps), for
  the 5% derate on the lane's own clock tree that its views lack.
- Flat timing runs both revisions and judges hold at SS as well.

Top layout
----------

The top's fix stages ended with setup misses that their estimates did not
show::

    5_7 last repair   after: setup 5.1 ps           (estimate)
    5_9 hold, before: setup -18.2 ps               (routed wires of 5_7)
    5_9 after setup sizing: setup 3.0 ps            (estimate for new nets)
    6_final func:     wns SS -20.4 ps, hold FF 0.6 ps
    6_final shift:    hold SS -139.8 ps, hold FF -67.9 ps

The first miss was row 3's broadcast to lane 7, slowed by a hold buffer that
the driver carries for the short branch to lane 6. The second was
``desc_valid[4]`` to lane 4's ``desc_ready`` through a hold buffer that the
hold stage put at the port, whose routed net was slower than its estimate.
The shift hold miss is ``scan_en`` reaching the SE pins of late-clocked
registers through a single buffer, which the flow never timed because its
functional SDC holds ``scan_en`` at 0.

A last ECO stage (``5_11_last_eco``, 04f8b12) on the hold stage's extracted
wires puts three HB4 delay cells between the ``scan_en`` port and its first
buffer, sizes 17 gates for setup with a 10 ps margin, and repairs hold with
20 ps of setup margin kept::

    before: setup -20.4 ps, setup endpoints over 2, hold 0.6 ps, hold endpoints over 0
    scan_en delayed by 3 cells ahead of 1 loads
    after: setup 10.1 ps, setup endpoints over 0, hold -3.4 ps, hold endpoints over 2
    cells added, resized or moved: 24

The "after" hold figure is read against the raised boundary uncertainty
(9 ps at ports and lane outputs), not the clock's 5 ps.
