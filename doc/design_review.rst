======================
op_cache design review
======================

1 Results
=========

The architecture and each later change to it were reviewed by working concrete
cases through them. The faults found are listed below, each with its failing
case, its severity, the fix now in the specification, and the bench run
(``+test=NAME``) or flow run that covers it. DR-13 to DR-17 come from the
review of the first set of fixes, and DR-18 to DR-22 from the review of the
design as built (four line registers, fill priority, unit gate enables, the
reset term on the outputs and the bypass rule). DR-23 comes from bench runs of
the design as built, and DR-24 from the power run on its netlist. DR-25 to
DR-29 come from the routed results of the first full pass (run 15) and the
floorplan that followed them. DR-30 to DR-32 come from the review of the
hit-stream power rules (specification sections 3.4, 3.5, 4.4, 4.5, 9 and
10.4), made from the requirements and the changed specification alone.
DR-33 to DR-37 come from the review of a revision of the hit
path (lookahead fetch capture, hit groups driven from the line registers)
after release 1.1; the revision was withdrawn and not built. The status
is the result of the named run on the current design. A row marked planned
names a run that has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Seven 32-bit and two 16-bit instructions make nine ops in one 32-byte
       window. With one eight-op line per window, no window with compressed
       code could be cached.
     - serious
     - A window takes up to two lines in one set, the second keyed by the
       first line's end offset and found by the same tag read.
     - ``compressed`` (dense code, every RVC encoding), ``hits`` (warm pass
       of two-line windows)
     - passes
   * - DR-2
     - Sending ops 0 to 3 and then 4 to 7 of a line gave under four ops a
       cycle on a six-op line (loop head at byte 8) or a 13-op window.
     - serious
     - A lookup can start every cycle, and the aligner takes the next four
       ops across the line registers.
     - ``hits`` (mixed and varied line lengths, entry offsets)
     - passes
   * - DR-3
     - A run of 4,096 hit cycles needs about eight passes over the 256 lines,
       each after a redirect and a refill of six cycles or more, so the
       figure could not reach 4.0.
     - moderate
     - ``hit_ops_per_cycle`` is counted over a warm pass of at least 128
       windows between two redirects, and the refill is printed apart.
     - ``hits``, goal ``bench_hit_ops_per_cycle`` (4.000)
     - passes
   * - DR-4
     - After a 32-bit instruction at 0x101E the next window comes as 0x1020.
       Taking ``fetch_pc[4:1]`` as its entry offset decoded the upper half
       as an op and shifted every later PC.
     - serious
     - ``fetch_pc`` is the target only for a stream's first window. The
       block keeps the entry offset (0 or 1) of every later window.
     - ``compressed`` (straddles at every window edge and entry offset),
       ``errors`` (chunk errors across a straddle)
     - passes
   * - DR-5
     - A redirect in the first cycle after ``rst_n`` is lost while the core
       domain is still in reset, so the head PC stayed 0 and a later
       refetch used a wrong PC.
     - serious
     - The head PC loads ``fetch_pc`` of the first window accepted after a
       reset, redirect or refetch.
     - ``redirects`` and ``resets`` (redirect in the first cycle after
       ``rst_n``, then a parity error that checks ``refetch_pc``)
     - passes
   * - DR-6
     - A BIST started with windows in flight let a hit read a March word
       through the wrapper multiplexers. Solid words pass even parity, so
       wrong ops reached rename unmarked.
     - serious
     - The BIST holds ``fetch_ready`` low and starts only after the front of
       the block has drained.
     - ``bist`` (in mid-traffic, during hits, with rename stalled)
     - passes
   * - DR-7
     - After code is rewritten and FENCE.I runs, or satp changes, lookups
       still hit the old lines and deliver stale ops.
     - serious
     - ``redirect_fence`` with a redirect runs the sweep before the new
       stream. An AHB-Lite command does the same.
     - ``fence`` (rewritten code behind a fenced redirect and behind the
       invalidate command), ``ahb`` (invalidate command)
     - passes
   * - DR-8
     - With a release synchronizer on ``hresetn``, a write in the first
       ``hclk`` cycle after reset got OKAY while the logic was still in
       reset, and was lost.
     - moderate
     - ``hresetn`` is a synchronous reset without a synchronizer. During a
       fabric reset the core domain follows the registers' reset values.
     - ``resets`` (``hresetn`` alone in mid-traffic, write then read in the
       first cycle after it), ``ahb``
     - passes
   * - DR-9
     - A fill landing in the cycle of a hit's read enabled the victim's two
       data macros beside the hit's two.
     - serious
     - No data read is issued in a fill cycle, so a fill never meets a
       read.
     - RTL enable assertions in every bench run. ``scripts/power_ratios``
       counts the enables on the netlist in every cycle of the full-load,
       hit and idle windows.
     - passes (run 09 placed netlist)
   * - DR-10
     - Two macro rows need 93.6 um, above the 88 um of the northern two
       thirds, and tag macros at the channel mouths blocked the west-to-east
       flow of the south band.
     - moderate
     - The rows take about 97 um with halos, and the tag macros stand in
       the west column.
     - Placement flow run and the floorplan check
     - passes
   * - DR-11
     - IR counted every macro as enabled every cycle (24.8 mW), about 19 mW
       above what the full-load miss stream enables.
     - moderate
     - Each macro's power is scaled by its enable rate in the full-load run
       (0.125 for a data macro, 0.5 for a tag macro, measured by
       ``scripts/power_ratios``), in ``[power] macro_mw`` of the sign-off
       configuration.
     - ``signoff`` ``ir`` with bump sources
     - run 15 (first routing pass only): worst drop 3.79 % on VDD and 7.43 %
       on VSS against 2.4 %, so the limit is missed. The bump grid of
       ``scripts/bump_sources.tcl`` gives VDD 54 source points on M9 and
       VSS 30, and the worst VSS source carries 15.4 mA against 3.85 mA on
       VDD; the bump pattern and the strap pitch are to be revisited
   * - DR-12
     - The queue moves the count by only about 2,800 cells over its range,
       and no per-unit estimate showed where else to act.
     - moderate
     - Per-unit estimates are given, and replaced by the synthesized count
       of each unit. If the count is off the target at either end of the
       range, the planned size is corrected.
     - Synthesis of the units and the flow's synthesis run
     - done
   * - DR-A
     - ``redirect_valid`` and ``refetch_valid`` high in one cycle had no
       defined winner, so the block and the fetch unit could start different
       streams.
     - moderate
     - The fetch unit follows the redirect, and the block cancels the
       refetch and clears the retry state.
     - ``redirects`` (redirect in the cycle of ``refetch_valid`` and in each
       of the three cycles after it), ``random``
     - passes
   * - DR-13
     - A trap or return that switches between untranslated and translated
       fetch needs no fence. Lines tagged by PC alone then gave one program
       the ops of another at the same PC.
     - serious
     - ``redirect_translated`` qualifies every redirect, and the tag word
       holds the mode. A lookup hits only in the current mode.
     - ``redirects`` (mode switches on one PC range, also while the other
       mode's fill is in flight), ``fence`` (fenced redirect into the
       translated mode), ``random``
     - passes
   * - DR-14
     - A BIST start or invalidate command hung when a miss window's last
       instruction straddled and the next window could no longer be
       accepted, so the decoder never emptied.
     - serious
     - A decoder waiting only for the next window's first halfword counts as
       drained. Its window stays, and its fill is discarded.
     - ``bist`` (BIST with a straddle pending), ``fence`` (invalidate and
       fenced redirect with a straddle pending)
     - passes
   * - DR-15
     - No rule said whether rename returns credits for ops that it discards
       after a redirect, so the counter could leak credits until the block
       stalled, or overrun rename.
     - serious
     - Rename returns one credit for every op sent, the discarded ones and
       those on the pins in the redirect cycle included. Only ``rst_n``
       restarts the counter.
     - ``redirects`` (40 redirects into a hit stream, then the credits held
       and the rate checked, and credits at zero across a redirect),
       ``random``
     - passes
   * - DR-16
     - With two line registers, windows of lines of 8 and 1 ops gave 3.6 ops
       a cycle. Three registers still gave 3.86, because a line holds its
       register from its data read, two cycles before the aligner can take
       from it, and an eight-op line that starts in mid-group spans three
       groups.
     - moderate
     - Four line registers feed the aligner.
     - ``hits`` (warm pass on windows of 8 and 1 ops, 4.00 ops a cycle)
     - passes
   * - DR-17
     - A window entered at byte 16 and later at byte 0 left the line that
       starts at halfword 8 in two ways. A lookup then hit both and enabled
       four data macros.
     - serious
     - A fill overwrites the way that already holds the same PC tag, entry
       offset and mode.
     - ``compressed`` (window whose line B is already cached with a bad op
       from a later entry, so a duplicate fill shows as a refetch without a
       marked op), RTL enable assertions in every bench run. The way select
       is priority encoded, so a duplicate cannot enable four macros here, and
       a stale copy is what the case detects.
     - passes
   * - DR-18
     - After a refetch to PC P, a hard fault marks the op at P again, and its
       group bypasses the empty queue. If the marked op waited in the
       pending register while the younger ops were dropped, it would be
       delivered flagged and the younger ops would never come back.
     - serious
     - None needed in the design: in the retry state the marked op in slot 0
       is loaded with ``op_flag`` together with the unmarked ops after it,
       and the pending register serves only outside the retry state. The
       specification now says so.
     - ``errors`` (hard fault after a refetch, every later op checked);
       whether that case takes the bypass path is not confirmed
     - passes
   * - DR-19
     - A refetch is decided in cycle f-1 while a younger miss line is staged
       for the same tag macro. If the fill landed in cycle f while the
       refetch invalidation held the tag write port, the fill's data could be
       written under an old valid tag.
     - serious
     - None needed in the design: a fill never lands in a flush cycle, the
       invalidation is written in the flush cycle of its refetch, and the
       flush discards the staged fill. The specification now says so.
     - ``errors`` (refetch decided while the next window's line is staged
       for the marked line's tag macro, the decision moved over seven
       cycles by the credit return, then every later op and the four lines
       of the victim set checked)
     - passes
   * - DR-20
     - In the idle case (rename stalled, queue full) the fetch buffer,
       lookup and op store, and decoder unit gates stay open, because each
       unit holds work that it cannot pass on. The 15 % idle limit was
       argued with these gates closed.
     - moderate
     - Open. Each unit enable is to clear while every stage of the unit is
       held by a full queue with no credits, from registered queue and
       credit state, if the idle power run shows the limit missed.
     - idle power run on the ``workload`` activity (``make power-ratios``)
     - 5.1 % of full load on run 09's placed netlist, an estimate without
       parasitics, so the gates stay as they are
   * - DR-21
     - ``rst_n`` falls in mid-cycle with a flagged op on the pins.
       ``op_valid[0]`` fell at once but ``op_flag[0]`` stayed 1 until the
       next edge, against the rule that ``op_flag[0]`` is 1 only with
       ``op_valid[0]``.
     - minor
     - ``op_flag`` is gated by the synchronized reset like the other
       handshake outputs, and the interface lists every output that is not
       a plain flop.
     - ``resets`` (``rst_n`` falls with a flagged op on the pins).
       ``op_flag[0]`` is checked with ``op_valid``, ``fetch_ready`` and
       ``refetch_valid`` at the first edge after every fall of ``rst_n``.
     - passes
   * - DR-22
     - The specification gave scan-chain lengths and clock-gate counts from
       a run with three line registers.
     - minor
     - The figures are those of flow run 05 (16 chains, 15 of 621 flops and
       one of 54, 120 clock gates).
     - ``make check-floorplan``, ``make scan-shift-sim`` on run 05
     - passes
   * - DR-23
     - A redirect without a fence sampled at the 65th ``clk`` edge after
       ``rst_n`` rises flushes the fetch buffer in the sweep's last cycle and
       opens its clock, so ``fetch_ready`` rose at the 66th edge instead of
       the 67th (``random`` seeds 14, 18 and 24). A fenced redirect in the
       last cycle r of a running sweep, with the fetch buffer empty, leaves
       the lookup clock gated in r+2, so the new sweep ended in r+66 and
       ``fetch_ready`` rose in r+68 instead of r+67.
     - minor
     - None needed in the design: in both cases no window is accepted before
       the sweep has written its last set, and one cycle more or less at the
       end of a sweep costs no throughput. The interface specification now
       gives the exact cycles (sections 2.2, 3.1, 10.2 and 11.1).
     - Every bench run checks ``fetch_ready`` in each cycle from ``rst_n``
       or a fenced redirect to its rise, outside commands and BIST runs.
       ``resets`` (redirect without a fence at the 65th edge, fenced redirect
       in the last cycle of the sweep after ``rst_n``), ``fence`` (fenced
       redirect in the last cycle of a sweep, with and without a redirect
       before the new sweep's end, and a redirect before the end of a
       fence's sweep), ``random`` (seeds 1 to 40)
     - passes
   * - DR-24
     - In the hit stream the decoder falls from 1.03 mW to 0.01 mW, but the
       fetch buffer, op store and queue do the same work as under full load,
       and they hold most of the standard-cell power. On the placed netlist
       of run 09 (TT, no parasitics, ideal clocks) the hit stream took
       0.663 of full-load power against the specification's 0.50.
     - serious
     - Partly fixed. On run 15's routed netlist with its SPEF (TT) the hit
       stream took 65.8 % of full load. The queue's write selects now close
       while every group bypasses, the line registers load only slots below
       the line's op count, the pseudo-LRU trees are gated by bank and the
       decoder's input is held while its clock is stopped: 0.697 to 0.611 on
       the placed netlist (ideal clocks, TT). The rest needs fetch data left
       uncaptured for windows that hit (DR-31).
     - ``make power-ratios`` on the final netlist
     - fails
   * - DR-25
     - The data macros were grouped by way round the two channels, while the
       way select ORs the same half of all four ways. Every read bit crossed
       between the channels, and each 30.24 um channel faced about 2,080
       macro pins on consecutive M4 tracks. Detailed routing left 52,185
       violations after its first pass, at both channel mouths (run 15).
     - serious
     - The macros are grouped by half: half 0 of all four ways round the
       western channel, half 1 round the eastern. Each half's way select is
       made inside its channel, where facing macros present the same bit on
       the same M4 track, and about 520 nets cross each mouth. Rows keep
       4.32 um from each pin edge, and soft stripes cap the density in the
       channels and at their mouths (specification section 8).
     - Global route of runs 17 and 19 (no overflow); first detailed-routing
       pass of run 19 (28,518 violations, spread over the south band)
     - open: detailed routing not yet converged
   * - DR-26
     - A first aligner level at each channel mouth would carry the
       candidates and the 64 select nets about 100 um further on the
       aligner-to-queue cycle, already the worst path (-68.7 ps routed in
       run 15), and fill most of the area under a mouth.
     - serious
     - The aligner stays one level beside the queue with the line registers.
       Each half's 256 way-selected bits travel in cycle 4, which has about
       500 ps of slack.
     - Placed timing of run 19 (+2.0 ps); routed timing not yet measured
     - open
   * - DR-27
     - The centre under and between the mouths cannot hold the op store's
       logic at a density of 0.62 with the growth seen from synthesis to
       routing, while the east column stayed empty (runs 15 and 16).
     - serious
     - The placement density falls from 0.62 to 0.50, which spreads the
       cells into both side columns and the clock spine, and the channels
       and mouths are capped by soft stripes (specification section 8.3).
     - Density maps of runs 16 and 19 (east column 40 to 60 % in run 19, empty
       in run 16)
     - passes
   * - DR-28
     - The west macros were clocked at the register median (506 to 565 ps
       against 564 ps), so their inputs took 1,691 hold buffers in the
       channel where the escape zones now go.
     - serious
     - Each macro's clock buffer is fed from the tree net whose arrival comes
       nearest 100 ps ahead of its tree's register median, from up to 80 um
       away, so that the upper levels under the clock spine serve the
       channels. The cycle-3 enable and address setup is read after the tree.
     - Run 19 tree: macro clocks within 50 ps of 100 ps ahead of the median,
       2,339 hold buffers (run 11: 4,569)
     - passes at the tree; routed hold open
   * - DR-29
     - Each data wrapper compared its own 256 read bits for BIST, 4 x 256
       compares in each channel, which would fill half of a mouth's read
       band or pull 1,024 more nets across it.
     - serious
     - The data-macro March runs one way at a time (2,560 cycles), and each
       half is compared once after the way select.
     - ``bist`` (a stuck bit in one data macro of each half and in one tag
       macro), ``make bist-netlist-sim``
     - passes
   * - DR-30
     - The specification said the aligner's records load only on a take or
       a line write. Built as written, a flush or an rst_n with four lines
       held at zero credits would leave them busy, and the next hit would
       wait for ever or deliver a stale line's ops.
     - moderate
     - The text now says the records are cleared on a flush or reset, as the
       RTL does, and that their busy bits and age order are among them.
     - ``redirects`` (redirects with credits at zero), ``resets``
     - passes
   * - DR-31
     - By the change's own figures the hit stream takes 4.670 of 7.641 mW
       (0.611), 0.85 mW above the 0.50 limit, and clock power, which
       ideal clocks leave out, pushes the routed ratio up. The queue rule
       also lowers full load, which raises the ratio.
     - serious
     - Open, carried in ``signoff/pending``. Run 25's per-instance power
       puts 1.90 mW of the hit stream in the line registers, 1.02 mW in the
       head registers and 2.16 mW in the clock trunk that every cycle opens.
       Four more rules (queue row copy, queue pointer gates, gated BIST
       compare, held tree select) moved the placed ratio only from 0.617 to
       0.613 and were not taken (``runs/26_port_branches.rst``). A trial
       that holds lines at the data macro outputs raised it to 0.680, since
       186 of 189 line reads found their way still holding a line and
       copied it to a spill register (``runs/30_single_registration.rst``).
       Not taken.
     - ``make power-ratios`` on the final netlist
     - fails
   * - DR-32
     - Section 7 still gave the cell count and clock-gate count of the RTL
       before the change.
     - minor
     - Section 7 names the commit behind each count.
     - reading
     - fixed
   * - DR-33
     - A revision of the hit path with a lookahead fetch capture was
       weighed. A window that misses and whose last instruction straddles
       needs the next window's first halfword to decode it. If the next
       window's lookahead hit and arrived after the lookup, it was accepted
       without data, and the decoder completed the instruction from an older
       window's halfword, then filled the wrong op into the line.
     - serious
     - Withdrawn with the lookahead capture. Any later form must capture a
       window whenever the decoded window before it straddles.
     - not built
     - withdrawn
   * - DR-34
     - In the same revision, a lookahead result that survives a BIST, sweep
       or invalidate command lets the next window be accepted without data
       and read zeroed or invalidated lines as valid ops.
     - serious
     - Withdrawn with the lookahead capture. Any later form must discard the
       result on every flush, sweep, BIST, mode or enable change.
     - not built
     - withdrawn
   * - DR-35
     - A parity check registered at the acceptance edge is known only in
       cycle 1, so it cannot decide whether that edge captures the window.
       A hitting window with a failing chunk was then neither captured nor
       decoded, and the bench's case of failing chunks on hits (two
       refetches expected) fails. Deciding at the edge puts the input pins
       and eight parity trees on a bank gate's enable, which specification
       section 9 forbids.
     - serious
     - Withdrawn. The rule that a window with a failing chunk is decoded and
       marked, which the bench tests, leaves no capture to skip.
     - ``+test=hits`` (failing chunks on hits), unchanged
     - withdrawn
   * - DR-36
     - Driving the op pins from the line registers through the aligner uses
       about 520 ps of the 621.5 ps left inside the output budget, and the
       op pins lie along the east 110 um of the south edge, away from the
       aligner. About 100 ps remain for wire, where run 15's aligner-to-queue
       path already carried 172 to 188 ps of wire.
     - serious
     - Withdrawn: no margin on a port path that the top level cannot help.
     - not built
     - withdrawn
   * - DR-37
     - With every estimate holding, the revision's three changes give
       (10.762 - 0.76 - 2.0) / (16.106 - 0.76) = 52.1 % of full load, which
       misses the 50 % limit. The lookahead would also read the tags twice
       per missed window, raising the full-load tag enables from 2.5 to 4.5
       macro-cycles a cycle at the tag macro that sets the worst IR drop
       (VDD 2.1997 % against 2.4 %, run 29).
     - serious
     - The hit-stream limit is not reachable by this pipeline without
       changes that break the fetch-chunk rule or the output budget. It
       stays in ``signoff/pending`` with its figure and this bound: power
       common to both windows (about 8 mW at TT) exceeds the power that only
       full load spends (about 6 mW, the decoder and the fill path) by too
       much for any hit-only saving found.
     - ``make power-ratios`` on the final netlist
     - open, listed
