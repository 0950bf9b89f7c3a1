Design review
=============

The plan was reviewed before any design work by reviewers who had no part
in writing it and who worked from the requirements and the plan alone. They
took concrete cases through it step by step (ordinary traffic and table
writes, then limits, errors and mode changes, then the area, pin, timing,
clock and power budgets), recomputed its budgets and reported only faults
that they could show with a failing case. The plan was fixed for each
finding. A second review then went through the fixed plan in the same way.
Its findings (S1 to S6) added the capture timing case and brought the
framing, trie key, TAP reset and MBIST entry rules that the interface
specification now gives. Any later change to the architecture gets the
same review.

A finding is high when it gives a wrong result, loses or duplicates a
packet, hangs a port or leaves the part untestable, and medium when it
breaks a timing, power or test budget without a wrong result. The lesser
findings (low) were small enough to take straight into the plan. Testbench
runs are named by their ``+test`` argument, and sign-off runs by the check
that they make.

.. list-table::
   :header-rows: 1
   :widths: 14 28 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. Tables read across a stalled header window
     - VRF 3's root is level-1 word 10. The packet's SID and VRF reads run
       after beat 1, and the DPU then pauses 400 cycles. Meanwhile the host
       moves the root to word 20 and reuses word 10 as VRF 7's root, so the
       packet gets a VRF 7 next hop.
     - high
     - All table reads of a packet happen at a fixed offset from its
       ending beat, and the locator match and hashes are recomputed every
       cycle. A packet's reads span about ten cycles, against more than 100
       between two ring writes to one slice.
     - ``+test=ring``, with pauses between beats 1 and 3 while the ring
       moves a root and reuses its node, checked against the reference
       model.
   * - R2. MBIST and ring selects on the trie's read-to-address cycle
     - With the collar mux ahead of the SRAM input, the cycle from level 1's
       read data has 840 - 25 - 240 - 35 = 540 ps for the skip shift, the
       child add, the leaf select and two selects, about 600 ps at SS.
     - medium
     - The select sits in the cycle that ends at the macro's pins. A level
       registers its read data after the skip compare and forms the child
       address in its second cycle.
     - Sign-off timing of the level paths at SS in ``func`` and ``mbist``,
       and a testbench assertion that each level's address follows the
       previous one within two cycles.
   * - R3. ``hdr_ready`` takes a beat on the reset edge
     - Beats 0 and 1 are taken, beat 2 is offered and ``rst_n`` falls in
       mid-cycle. The registered ``hdr_ready`` is still high at the next
       edge, so the DPU counts beat 2 as taken while the capture flops
       reset.
     - high
     - Two reset stages in each domain. The first clears the port
       handshakes and the second the logic one cycle later, and the ports
       are released after the logic.
     - ``+test=reset_core``, ``+test=reset_ring`` and ``+test=reset_all``:
       each reset alone at every cycle of a header window and of a ring
       request, with an access in the first cycle after release. Every run
       also checks that neither ``hdr_ready`` nor ``ring_req_ready`` is high
       at the first three edges after its reset pin rises.
   * - R4. Framing recovery hangs the pipe or doubles a result
     - A five-beat packet has ``hdr_last`` on beat 4. With ``hdr_ready``
       lowered for recovery, beat 4 waits forever. With recovery on a fixed
       count, beat 4 starts a new packet and a second punt leaves with a
       stray tag.
     - high
     - ``hdr_ready`` stays high, beats are dropped up to and including the
       next one with ``hdr_last``, and one punt leaves with the first
       beat's tag. The padding of early packets in this fix was later
       removed (S2).
     - ``+test=mixed``, with missing, early and late ``hdr_last``, checking
       one result per packet and its tag.
   * - R5. The TAP has no asynchronous TRST
     - ``jtag_trst_n`` low with TCK stopped leaves the TAP and the MBIST
       request unknown, so ``bist_en`` and all ``hdrN_ready`` pins are X after
       ``rst_n`` is released. A synchronized TRST also swallows two TCK
       edges, so TMS 0, 1, 1, 0, 0 ends in Run-Test/Idle and not in
       Shift-IR.
     - high
     - The TAP state machine and instruction register are
       ``DFFASRHQNx1`` flops cleared directly by ``jtag_trst_n``, not
       scanned, with the release timed as recovery and removal. Extended to
       other TCK flops in S1.
     - The four-state simulation with TCK stopped during TRST, and
       ``+test=tap`` loading an instruction right after TRST is released.
   * - R6. MBIST entry splits a packet, and nothing drains
     - ``bist_en`` reaches a slice between beats 1 and 3. Beats 2 and 3 wait
       upstream for 18,000 cycles and then complete on test patterns or
       come back as a new packet with a stray tag. A ring access to that
       slice holds the master for the whole March.
     - medium
     - The slice closes the open packet, drains and reports idle, and the
       March starts when all eight slices are idle. Ring frames to a slice
       in MBIST get an error. Entry clears the locator valid bits. The
       entry rule was refined in S6.
     - ``+test=mbist``, starting MBIST in mid-window and with a ring request
       outstanding, then checking one result per packet, punts after
       MBIST, and the reload.
   * - R7. A test clock mux inside the slice gives the top a wrong clock on
       the ring pins
     - The top sees the ring pins through one Liberty per corner, related
       to ``ring_clk``. In shift mode the ring inputs are then either
       unclocked or timed against a clock that clocks none of their flops.
     - medium
     - The test muxes sit at the top, one ahead of each slice's
       ``ring_clk`` pin and one for the ring master. The slice's shift
       constraints create ``ring_clk`` on its pin.
     - Sign-off timing in ``shift`` at both levels, flat timing in
       ``shift``, and the chain shift simulation through all 16 chains.
   * - R8. The slice clock pins have no arrival target
     - ``hdr_ready`` has 840 - 546 - 25 = 269 ps, of which its flop, two
       buffers and wire use about 196 ps at SS. Slice registers that run 85
       to 200 ps late fail by 12 to 127 ps, and at FF header hold needs
       about 6,600 top-level buffers. Placement with ideal clocks shows
       neither.
     - high
     - The top's tree drives each slice's ``clk`` pin early by the slice's
       insertion delay at each corner. Header hold is closed inside the
       slice.
     - The top's port budgets after the clock tree in sign-off, flat timing
       at SS and FF, and the hold-buffer share at each level.
   * - R9. SRAM power in sign-off does not follow the access rate
     - The fakeram views charge 2.69 pJ for each clock cycle. With free-running
       macro clocks the line-rate workload shows 48 x 3.2 = 154 mW in the
       macros instead of the specification's 32 mW, and the top's drop
       comes to about 1.95% against its 1.9% share.
     - medium
     - Each wrapper gates its macro's clock on access, so the Liberty figure
       follows the access rate and meets or exceeds the estimates. No power
       is added by hand.
     - Sign-off power and IR at both levels with the activity of
       ``+test=workload`` and ``+test=mbist``, the heavier one signed off and
       both recorded.
   * - L1. Level 1 holds the VRF roots
     - The 64 VRF roots take level-1 words, which are then lost to interior
       nodes.
     - low
     - The VRF word is the root node (stride, base in level 1, default
       next hop), so any level-1 word can hold an interior node.
     - ``+test=workload`` against the reference model, with interior nodes
       across level 1.
   * - L2. Inner header offset taken from Last Entry
     - An SRH with TLVs puts the inner header further out than Last Entry
       says, so the wrong bytes are parsed.
     - low
     - The offset is 40 + 8 x (Hdr Ext Len + 1). An SRH whose inner header
       leaves the window punts.
     - ``+test=mixed``, with SRHs that carry TLVs.
   * - L3. ``hdr_valid`` fan-out in the header window
     - As the enable of all capture flops, ``hdr_valid`` needs a wide
       buffer tree inside the 269 ps header budget.
     - low
     - The capture flops load every cycle with no enable, and the valid is
       registered beside them.
     - The header port budgets in sign-off at both levels.
   * - L4. Missing lockup latches
     - A chain that leaves a slice, or changes clock domain in the top's
       share, can lose a bit in shift through clock skew.
     - low
     - A lockup latch goes at each slice's scan output and at each clock
       domain change.
     - The chain shift simulation through all 16 chains on the routed
       netlist.
   * - L5. The top's IR share rests on its feed
     - Feeding all straps makes the top's drop look smaller than the bumps
       can give.
     - low
     - Each rail has bumps on a 50 um pitch and is fed at the M9 points
       under each landing pad.
     - Sign-off IR at the top on both workloads.
   * - L6. Spine height
     - About 790 nets at the east end of the spine meet about 1,000 usable
       tracks in 40 um, which leaves a narrower spine no room for the
       output bank's wiring.
     - low
     - The spine is about 50 um high.
     - Top routing in sign-off (overflow, DRC).
   * - L7. SRAM input hold
     - The fakeram inputs need about 50 ps of hold at all corners, which
       together with shift hold leaves little of the slice's 8% hold-buffer
       limit.
     - low
     - The select in the last cycle before the macro counts towards that
       hold, and hold is watched from the first clock tree.
     - The hold-buffer share in sign-off at each level.
   * - S1. A TCK flop that drives another domain is not cleared by TRST
     - With ``jtag_trst_n`` low and TCK stopped, the MBIST request flop
       powers up in a random state and can start MBIST in the field.
     - high
     - ``jtag_trst_n`` clears all TCK flops that drive another domain,
       whether TCK runs or not.
     - ``+test=tap`` and the four-state simulation, from a random start with
       ``jtag_trst_n`` low and TCK stopped.
   * - S2. A short packet follows a whole one by one cycle
     - The fourth beat of a whole packet is taken at edge 0 and a one-beat
       packet at edge 1. Padding comes after the short packet, so it enters
       the pipeline one cycle behind the whole one and not four.
     - high
     - A framing punt enters the pipeline at its real ending beat and reads
       no table. Every stage takes an entry each cycle, and nothing is
       padded.
     - ``+test=mixed``, with a one-beat packet directly behind a whole one.
   * - S3. After a core reset the slice cannot find the next packet
     - A core reset arrives after beat 1 and the DPU goes on with beats 2
       and 3. The slice takes beat 2 as the first beat of a new packet.
     - high
     - The DPU marks each first beat with ``hdr_first``. After a reset the
       slice drops beats until one with ``hdr_first``.
     - ``+test=reset_core``, with a reset after each beat while the DPU goes on
       with the packet, and at power-up.
   * - S4. Scan capture has an untimed hold race
     - In capture (``scan_en`` 0, ``test_mode`` 1) ``clk`` and ``ring_clk``
       are one clock, and the crossings between the core and ring domains
       become paths with a hold race that no mode times.
     - medium
     - Capture is timed at both levels with a stated skew between the
       slice's clock pins, and hold is closed on the crossings.
     - The capture timing check (flow/capture_timing.tcl, ``make
       check-capture``). It failed the placed slice by 171 ps at FF, and
       passes both levels of commit 567afd4 on sign-off's extraction
       (slice +3.4 ps, top +13.2 ps at FF), after the slice's hold ECO
       buffered 11 crossings found on its own extraction.
   * - S5. IPv4 and IPv6 routes of one VRF share one key space
     - In one VRF the IPv4 route 10.0.0.0/8 and the IPv6 route a00::/8 give
       the same trie key, so one route answers for the other's packets.
     - high
     - An address-family bit goes ahead of the inner destination in the
       trie key.
     - ``+test=mixed``, with overlapping IPv4 and IPv6 prefixes in one VRF.
   * - S6. MBIST never starts while a pipe has no traffic
     - ``bist_en`` rises while one slice sees no header beats. That slice
       waits for an ending beat that does not come, so it does not report
       idle and the March cannot start.
     - medium
     - On ``bist_en`` a slice lowers ``hdr_ready`` at once if no packet is
       open. The interface specification now lowers it at once in every
       case and ends an open packet as a framing punt.
     - ``+test=mbist``, with all pipes idle, one pipe idle, and a first beat
       arriving as ``hdr_ready`` falls.

Review of the interface changes
-------------------------------

The changes that the second review brought into the interface
specification (the ``hdr_first`` framing, the end of padding, the
address-family bit, the TRST clear and the MBIST entry rule) get the same
review. Its findings follow.

.. list-table::
   :header-rows: 1
   :widths: 14 28 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1. One beat ends two packets
     - Packet A's first beat is taken, then a beat with both ``hdr_first``
       and ``hdr_last``. The beat ends A as a framing punt and is also a
       one-beat packet of its own, so two results are due in one cycle.
     - high
     - A beat with both markers that cuts an open packet ends that packet
       and is dropped without a result of its own.
     - ``+test=mixed``, with first, first and last, first and last, first
       beats in a row.
   * - C2. MBIST entry strands an open packet
     - ``bist_en`` arrives after beats 0 and 1. Waiting for the ending beat
       either never ends (the DPU stops sending) or lets a new first beat
       in as ``hdr_ready`` falls, so the slice never reports idle or a tag
       never gets a result.
     - high
     - ``hdr_ready`` falls at once on entry, and a packet still open then
       ends as a framing punt.
     - ``+test=mbist``, entering at each offset around a packet's beats.
   * - C3. Run request unknown at power-up
     - With ``jtag_trst_n`` held high and TCK stopped, the run request
       powers up at 1 and MBIST starts after every core reset.
     - medium
     - ``jtag_trst_n`` must be low at power-up, and Test-Logic-Reset also
       clears the run request.
     - The four-state simulation with TCK stopped, and ``+test=tap``.
   * - C4. A write answered with an error may have landed
     - A ring write lands, and ``rst_n`` falls before the ring side sees the
       acknowledge. The node answers with an error for a write that was
       done.
     - medium
     - The interface specification says that such a write may have
       landed, so the host reads the word back after a core reset.
     - ``+test=reset_core``, sweeping ``rst_n`` across a ring write.
   * - C5. A finished write sets a locator valid again during MBIST
     - A locator write is accepted one cycle before ``bist_en`` and
       finished after the valid bits were cleared, so a packet after MBIST
       misses the promised locator punt.
     - low
     - The slice clears its locator valid bits after it has finished its
       accepted ring access, just before it reports idle.
     - ``+test=mbist``, with a ring request outstanding at entry.
   * - C6. ``hdr_ready`` rises after a core reset during MBIST
     - A core reset in mid-March with the run request set lets ``hdr_ready``
       rise for a few cycles before MBIST starts again.
     - low
     - Stated in the interface specification. Beats taken then are handled
       as at any MBIST entry.
     - ``+test=mbist``, with ``rst_n`` during MBIST and the run request held.
   * - C7. The drop-until-first rule after every reset
     - A ring reset in mid-packet either drops the rest of the packet or
       not, and a bench cannot tell which is meant.
     - low
     - Only a core reset and MBIST start the drop.
     - ``+test=reset_ring`` and ``+test=reset_all``, with ``ring_rst_n``
       and ``jtag_trst_n`` in mid-packet.
   * - C8. MBIST status outside a finished run
     - After the run request is cleared, or at the start of a second run,
       the values of done, pass and the fail flags are not stated.
     - low
     - Status is cleared at a run's start and by core reset, and kept
       otherwise. Done is 0 while a run is under way.
     - ``+test=mbist``, with two runs in a row.

Review of the top's clocking change
-----------------------------------

The slices' clocking changed once the flat timing run showed their
registers late (Clocking of the top and Timing margins in the plan). A
reviewer with only the requirements and the changed plan reworked its
cases at SS and FF. The findings and where each stands:

.. list-table::
   :header-rows: 1
   :widths: 14 28 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1. The balance is set at SS only
     - The slices' clock chains are cells and the top's tree has long
       wires, so a slice balanced at SS runs ahead of the top at FF. The
       reviewer also took the slice's header hold miss at global route
       (5.7 ps at FF) to persist, so that any late slice fails it.
     - high
     - Partly borne out. Flat timing of the fourth top put the slices 8 to
       20 ps ahead of the top's registers at FF on the first trimmed
       layout. The tree edits and the ECO's trim now read each corner's
       arrival and judge SS and FF together, and the lockup latches hang
       on the register tree on branches chosen over both corners (plan,
       Tracking over corners). On 7ba516d every register lies within the
       42 ps window at SS, TT and FF. Slice 3, whose branch is mostly
       wire, still arrived 31.2 ps after the top's mean at FF against
       17.0 ps at SS, since the trim stops at its early limit at SS, and
       flat hold missed by 0.4 ps on its header inputs. On 5bd0f0d every
       slice's delay buffers stand along the way from its tap and the tree
       edits time the wires at their routed figures, and the trim left
       every slice inside its window at both corners (slice 3 +5.3 ps at
       FF). Flat hold on the header inputs then fell to -3.0 ps, since the
       slice's view is 10.5 ps kinder than flat timing there and the late
       slices no longer hide it (runs/flat_timing.rst). The hold ECO's
       target at a slice pin was then raised to 16 ps (4 ps again since
       V1), and on 2661c90 flat hold at FF reads +3.1 to +8.0 ps on the
       header inputs, the least on slices 7 and 3, which the trim left
       late at FF.
     - ``make check-clocks`` on 7ba516d (latches -26.7 to +3.7 ps at FF,
       -50.3 to -3.7 on 567afd4); ``make check-flat``, FF hold -0.4 ps in
       ``func`` and ``mbist`` on 7ba516d (in pending); the trim lines and
       header paths of the ``make signoff`` run of 5bd0f0d
       (runs/clock_balance.rst, runs/flat_timing.rst).
   * - K2. Root delay cannot fix a late east slice
     - If an east slice took its clock below the buffers added ahead of
       the register tree's root, delaying the root would move the slice
       as much as the top.
     - high
     - The taps are chosen before the root buffers go in and lie above
       them (the east slices hang on the net ahead of the root), which
       the plan now says. On the first routed top of this flow the east
       slices came out 35 ps early after routing, not late.
     - The tree edits' report in ``cts.log`` and the ECO's trim report.
   * - K3. The cross-boundary allowance is misstated
     - The plan spoke of a 7.5 ps balance window, which matches neither
       window, and said the budgets absorb the rest on cycle-long paths,
       which is no answer for hold. OCV applies to the whole path from the
       tap on both sides, about 25 ps at SS.
     - medium
     - Restated in Timing margins. The margin is now held after routing,
       not at global route: the top's hold ECO repairs slice pins to 8 ps
       on the extraction, and its ECO gives port inputs the flat
       reference's offset as a setup target (14.5 ps on 567afd4).
     - The top's sign-off, FF hold (+4.9 ps on 567afd4); ``make
       check-flat`` (hold passes, setup -6.3 ps on ``scan_in[15]``, M4).
   * - K4. Scan hops have no headroom
     - Routing cost the scan hops 10 ps of hold, so a 10 ps repair leaves
       none.
     - medium
     - The fourth top's scan hops pass, and the repair frees ``scan_en``
       so shift paths are repaired. The hold ECO buffers every endpoint
       still under 4 ps on the routed extraction, so the 20 ps target at
       global route was not needed.
     - The top's sign-off, shift and func FF hold (+4.9 ps on 567afd4,
       on a scan hop between ``mbist_status`` bits).
   * - K5. The slice's margin finding does not follow
     - Repairs to 5 and to 10 ps of hold left the identical 5.7 ps miss at
       global route, so the repair is not acting on those paths, and the
       budget is not what limits them.
     - medium
     - Accepted. The plan's sentence is withdrawn. On the closing run's
       global route the worst of those paths (``u_parser.beat_data[91]``,
       -5.1 ps at FF) had 98.9 ps of setup at SS, so setup does not bar the
       repair, which stops with RSZ-0064 and gives no reason. The routed
       slice meets hold after its ECO's threshold-voltage swaps (+2.7 ps
       at FF in the closing run's sign-off). On that path the repair had
       put an SLVT ``BUFx4`` after the port, which the swaps can slow.
     - The slice's sign-off, FF hold (+2.3 ps).
   * - K6. The test clock mux is not balanced
     - In shift the ring registers behind the test clock mux land about
       280 ps after the core registers (placement estimate), since no
       tree pin is early enough for the mux. In capture this skew falls on
       the crossings between the two domains.
     - medium
     - Open as a balance. The capture hold check passes at both levels on
       sign-off's extraction of 567afd4 (slice +3.4 ps, top +13.2 ps at
       FF), and shift hold passes.
     - ``make check-capture``; the top's sign-off, shift FF hold.

Review of the lockup latch clocking and the constraint reading order
--------------------------------------------------------------------

The top's lockup latches moved onto chains of their own from the built
tree, and every stage now reads its SDC after the wires (Clocking of the
top and Timing margins in the plan). A reviewer with only the requirements
and the changed plan timed the clock tree stage and a global route of the
change. No timing check failed at any latch. The findings:

.. list-table::
   :header-rows: 1
   :widths: 14 28 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1. Long clock wires come back
     - With one buffer at the tree pin, ``scan_lockup_2`` hung 99 um from
       it and saw 123 to 131 ps of clock slew on global-route parasitics,
       against the 60 ps limit that the change was meant to meet.
     - medium
     - Each chain now has a ``BUFx12`` at the tree pin, a ``BUFx8`` beside
       the latches and one more midway past 50 um, and early chains get
       ``BUFx4`` delay buffers beside the latches.
     - The top's sign-off, clock slew at SS, TT and FF (passes in the
       closing run, 36.5 ps worst at TT), and ``make check-clocks`` on the
       extracted top (passes, 384.5 to 452.9 ps at SS).
   * - L2. The opening edge is aimed, not the closing one
     - The half cycle that a lockup latch gives is lost if its rising
       (closing) edge comes after the launching flop's clock plus its
       clock-to-output. The plan aims the falling edge at the mean, and the
       rise to fall difference is 43 to 46 ps at SS but 21 to 24 ps at FF,
       so the rising edge's place is not stated. The flow aims 5 ps before
       the mean, not at it. The worst hold into a latch's D was +42.8 ps at
       FF, and setup into D in ``func`` +75.3 ps at SS.
     - low
     - The plan now states the aim and why the opening edge is the one the
       clock tree check counts. Hold and setup into every latch's D, and
       from its Q to the next segment, are timed by sign-off in every mode
       and by the capture check. A report of each latch's closing edge
       against its launching flop was not written.
     - The top's sign-off, shift and func hold and setup;
       ``make check-capture``.
   * - L3. Latches that the rule leaves out
     - Three latches (``scan_lockup_1``, ``_10`` and ``_12``) join ring
       registers to a slice's chain and sit on the ring master's tree, 70
       to 105 ps after the core mean in shift at SS. They are safe because
       their launching flops share that tree (hold into D 59 to 80 ps at
       FF). The plan does not say which clock such a latch takes, and not
       every latch stands in a pair beside a slice's scan port.
     - low
     - The plan now says that a latch takes the clock of the segment that
       launches into it, and where the latches stand.
     - The top's sign-off, shift hold; the chain shift bench on the
       routed top.
   * - L4. The port reference register depends on the corners loaded
     - On one database and its wires the pick moved between five
       registers with the corners loaded (SS, FF, or both), up to 4 ps
       apart at FF. The flow loads SS and FF and keeps one register for
       both, while sign-off picks one for each corner.
     - medium
     - Accepted as a limit of the flow's two-corner sessions. The 10 ps
       hold margin at the top's global route covers it. The reviewer's
       reading that the mean also counts the slices' registers does not
       hold: the SDC's helper leaves hardened blocks out of the mean and
       takes each register midway between its early and late latency, so
       the ECO's trims of the slices' clocks do not move the pick.
     - The top's sign-off, FF hold on port inputs (-5.2 ps in the closing
       run, where the flow's ECO read -5.7 ps).
   * - L5. Statements the plan cannot show
     - The tree stage reads the SDC twice, and only the second read,
       after the wires, has reference registers. The figures given for the
       change (74 um, 11 ps, 4.7 ps) describe the clocking it removed.
     - low
     - The plan names both reads, and the closing run's figures are
       recorded in runs/signoff.rst.
     - runs/signoff.rst.

Review of the boundary margins, the capture repair and the net marks
--------------------------------------------------------------------

The plan's Timing margins now give the slice a hold allowance on its
``clk`` inputs, the top's ECO a port-input setup target, the slice a
capture repair on its extraction and the tree stage the clock marks. A
reviewer with only the requirements and the changed plan timed the closing
layouts of 37b84e3 in the slice's own session, the top's view and flat
timing, port by port. The findings:

.. list-table::
   :header-rows: 1
   :widths: 14 28 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1. The allowance misses the failing inputs
     - The 22 header inputs of slice 7 that fail flat hold at FF (-3.05
       to -0.27 ps) have 22.8 to 26.8 ps of hold in the slice's own
       session, so a repair to 4 + 7 ps never touches them. The allowance
       acts on 360 of 2,200 header inputs, 303 of which already carry the
       top's hold buffers. The shortfall lies in the top's view, which
       reads 12.9 ps less hold than the slice's session on slice 7's
       inputs (12.3 on slice 5, 8 to 10 on slices 0 and 1), because those
       slices' registers arrive late at FF. The top's view is only 1.0 to
       4.1 ps kinder than flat timing.
     - high
     - Accepted. The allowance stays, as a margin for the OCV that the
       views leave out, and the fix moved to the top's hold ECO. It now
       repairs slice pins to 8 ps (4 ps and the largest gap above), and
       where a pin lacks the setup room for a buffer it swaps the top's
       buffer that drives the pin for an ``HB2xp67`` or ``HB1xp67`` of the
       same or a smaller outline, if every load keeps 32 ps of setup in
       the view. Balancing the slices at FF in the tree stays open. Since
       the views carry the slice's OCV (V1), the allowance and the pin
       target are gone, and a slice pin is repaired to the 4 ps guard like
       every other endpoint.
     - ``make check-flat`` on 567afd4: FF hold +0.4 ps in ``func`` and
       ``mbist`` and +3.6 ps in ``shift``. On that layout no slice pin
       was left under 8 ps without room, so the hold ECO buffered 33
       endpoints and swapped no driver. The guard was tried on 1.4's
       routed databases (runs/flat_timing.rst, Hold guard of the ECOs).
   * - M2. The setup cost rests on a wrong figure
     - The plan said the header inputs keep well over 100 ps of setup at
       SS inside the slice. In the slice's own session the largest is
       94.2 ps and the median 23.8 ps, and flat setup at SS on the header
       inputs has a median of 36.3 ps and a minimum of 4.2 ps. A delay
       cell costs about 2.5 times as much at SS as at FF.
     - medium
     - The plan's sentence is corrected. The slice's repairs judge setup
       against its own SDC, and the top's ECOs keep 32 ps of view setup at
       a slice pin, which covers flat timing's 25 to 26 ps.
     - ``make check-flat``, SS setup in ``func`` and ``mbist``: on
       567afd4 the only miss is the port input of M4.
   * - M3. The slice's hold ECO reroutes after its last setup repair
     - Eleven capture crossings lie under 4 ps at FF at the 200 ps lag,
       so the slice's hold ECO buffers them and routes every signal net
       again. At the top the same step took setup at SS from 14.4 to
       10.9 ps and hold at FF from 4 to 0.4 ps, with no repair after it,
       and the slice signed at +0.4 ps of setup.
     - medium
     - Both levels now run the ECO's swaps a second time on the rerouted
       layout's extraction, with the trim and the port offset of the first
       pass, before the final timing report.
     - On 567afd4 the slice went from +2.5 / +3.0 ps (setup SS / hold FF)
       after its ECO to +5.8 / +4.4 ps after the hold ECO and the second
       pass, and signed at +5.6 / +4.8 ps; the top went from +5.8 / -0.4
       to +7.0 / +4.9 ps, and signed at +7.5 / +4.9 ps.
   * - M4. The port offset acts on scan inputs alone
     - In ``func`` the only ``clk`` paths from input ports to top registers
       are the 16 ``scan_in`` paths into scan inputs, which ``scan_en`` at
       0 leaves unused. The SDC budgets them at 40% of the core period in
       every mode, while they matter only in shift, where flat setup is
       362.6 ps.
     - low, borne out
     - Accepted at first. On 567afd4 this was the one flat miss: -6.3 ps
       at SS on ``scan_in[15]`` into a scan input, whose five buffers were
       already SLVT, so the pass made no swap. The hold ECO now sizes the
       cells of every port input short of the offset plus 2 ps before its
       reroute. A trial on the 567afd4 top sized five cells on that path
       and took flat setup to +6.0 ps. On 7ba516d no port input was short
       (worst +25.9 ps against 15.0 ps), and flat setup passes at +2.2 ps.
     - ``make check-flat``, SS setup in every mode (+2.2 ps on 7ba516d);
       the hold ECO's log.

Review of the spare cells and the tracking over corners
-------------------------------------------------------

The reviewer had the requirements and the changed plan (Clocking of the
top, Tracking over corners, Spare cells, Timing margins), and timed cases
on the layout of 567afd4.

.. list-table::
   :header-rows: 1
   :widths: 14 28 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. The trim can carry a slice past both limits
     - A slice at +2 ps at SS and +20 ps at FF, which the tree edits
       allow, moves 4.3 ps at SS and 1.2 ps at FF with each slower swap.
       Two swaps leave it at -6.6 / +17.6 ps, and the undo rule kept both,
       since each lowered the larger of the two misses. The trim then
       stopped with the slice outside at both ends and said nothing.
     - high
     - Accepted. A swap is undone when it takes the slice further past
       either limit, not only the larger one, and a slice left outside its
       window is named in the ECO's log. Sign-off and flat timing judge its
       header paths.
     - The ECO's trim lines in ``eco.log`` of the 1.3 run; the top's
       sign-off and ``make check-flat``.
   * - R2. An SLVT chain cannot be trimmed faster
     - Extraction put the west slices of 567afd4 25 to 31 ps later than
       the placement estimate (u_slice0 +6.0 ps at placement, +37.0 ps
       extracted), and the trim then needed faster swaps. With SLVT delay
       buffers only the two ``BUFx12`` cells of a chain have a faster
       flavour, about 12 ps in all.
     - high
     - Accepted. The slices' delay buffers are LVT again, so the trim has
       both directions, and the trim judges SS and FF together. On a
       trial of the ECO's first pass on the routed top of 567afd4 (LVT
       chains) it left every slice at -0.7 to +7.3 ps at SS and -9.2 to
       +5.2 ps at FF. The lockup latches keep the tracking rules.
     - The ECO's trim lines in ``eco.log`` of the 1.3 run; ``make
       check-clocks``.
   * - R3. ``dont_touch`` stops the functional ECO at its first edit
     - On the slice of 567afd4 an ``INVx1`` set ``dont_touch`` could not
       be disconnected from its input (ODB-0370), and with only its net
       set the net refused the edit (ODB-0372).
     - medium
     - Accepted. doc/eco.rst now clears ``dont_touch`` on each used spare
       and its cluster's tie nets before the edit, and sets it again on
       the unused ones.
     - The reviewer's reproduction only. No functional ECO has been run.
   * - R4. The ECO routes only the changed nets
     - The plan already records that an incremental route of only the
       changed nets stopped with DRT-1231 on the read-back layout, even
       with no edit, and doc/eco.rst asked for exactly that.
     - medium
     - Accepted at first, with every signal net routed again from the
       guides. Metal revision 2 then routes only the changed nets with
       every other net held as it was (W2).
     - runs/metal_rev2.rst: no DRT-1231 on the held-net route, and the
       other nets keep their wiring exactly.
   * - R5. Three units have one cluster each
     - The SID result, the VRF root word and the formatter have 18 gates
       (two of them XOR or XNOR) and 2 flops each, and the next clusters
       lie 57 to 69 um from the formatter's.
     - medium
     - Not changed in this build. A change of a few dozen gates in one of
       these units takes its own cluster and the nearest one or two others
       of the slice, whose nets then run up to 70 um (not timed). The count
       stays at about 1% of the slice's cells.
     - Not covered by a run.
   * - R6. Two of the plan's sums do not add up
     - The port offset adds the slices' mean lag, which the plan called a
       lead, and 32 + 30 ps is not the 64 ps of room at a slice pin.
     - low
     - Corrected: the offset is the mean lag plus 5% of the slice's
       insertion, and the room is 32 + 30 + the 2 ps setup target.
     - The ECO's log, which prints the lag and the offset.

Review of the slices' branches and the tree edits' wire figures
---------------------------------------------------------------

The change spreads each slice's delay buffers along the way from its tap
to its pin and times the tree edits' clock wires at the routed tree nets'
figures of release 1.3. The reviewer had the requirements and the changed
plan (Clocking of the top, Tracking over corners) and worked cases from
the plan's figures. A slower or faster swap in the ECO's trim moves a
slice about four times as much at SS as at FF, so the trim cannot change
a slice's FF error minus a quarter of its SS error, and it can reach its
window only where that figure is at most about 8.75 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 28 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1. The estimate's error left over is the kind that the trim
       corrects worst
     - The text puts the remaining error in the two long nets at the
       tree's root, whose wire delay is the same at SS and FF. A slice
       that the tree stage centres and that extraction moves by +15 ps at
       both corners is trimmed to -1 / +11 ps and stops there, 3 ps past
       the FF limit.
     - high
     - Not changed in 1.4. The slices are not centred at the tree stage:
       the LVT chains of the west slices speed up more than the tree, so
       those slices start early at FF and late at SS, which the trim
       corrects well, and the east slices, whose taps share the root's
       nets, came out 3 to 12 ps earlier after extraction, not later.
       The ECO names every slice it leaves outside its window.
     - The tree-stage and trim lines of the 1.4 run (runs/clock_balance.rst);
       the top's sign-off and ``make check-flat``.
   * - S2. The tree stage accepts states that the trim cannot correct
     - The tree stage allows up to 20 ps late at FF, and a slice at +2 /
       +16 ps is trimmed to -2 / +15 ps and stops, 7 ps past the FF limit.
       Each delay buffer adds about 22 ps at SS and 14 ps at FF, so the
       count that comes nearest zero can be one the trim cannot reach.
     - high
     - Not changed in 1.4. The tree stage should choose a slice's count
       by whether the trim can still reach its window after the expected
       extraction drift. In the run of 5bd0f0d every slice started the
       trim with its FF error minus a quarter of its SS error at or below
       5.2 ps. In the run of 2661c90, whose slice views differ by ten hold
       buffers, slice 7 ended the trim at -0.2 / +8.6 ps, 0.6 ps past its
       FF limit, and slice 3 at +0.1 / +7.6 ps, so the finding is borne out.
       Both slices' header inputs then read the least flat hold
       (runs/flat_timing.rst). Release 1.4 (b250b5f) keeps 2661c90's
       trim: slice 7 at -0.2 / +8.6 ps and slice 3 at -0.6 / +7.0 ps, with
       flat hold at FF of +2.7 and +4.2 ps on their header inputs.
     - The trim lines of the runs of 5bd0f0d (runs/clock_balance.rst),
       2661c90 and b250b5f (runs/signoff.rst).
   * - S3. One delay buffer is a larger step than the tree stage's SS
       window
     - The window runs from -3 to +20 ps at SS (23 ps), and an LVT
       ``BUFx4`` adds 22 to 26 ps. On a short west way a count can give
       -4 ps and the next one +22 ps.
     - low
     - The edits add a buffer whenever a slice is early at SS, so the
       early limit wins and the slice is left late, for the trim. The
       plan now says so.
     - The tree-stage lines of the 1.4 run: no slice was left early.
   * - S4. The wire figures come from release 1.3's branches, and nothing
       checks them on a rebuild
     - The 24.0 ohm and 0.127 fF per um were measured on 1.3's tree nets
       with the slices' chains clustered. If the rebuilt wires differ,
       every slice moves by the same amount at both corners, which is
       the case of S1.
     - medium
     - Not changed in 1.4. The record compares each slice at the tree
       stage with the same slice after routing, so a drift shows in
       runs/clock_balance.rst. An automatic comparison after extraction is
       not built.
     - runs/clock_balance.rst, tree stage against routed for 1.3 and 1.4.

The reviewer also asked how the spread chains are placed. Taps are pins
of the top's own clock tree, whose cells stand in the spine and the
channels, and the legaliser moves each spread buffer to the nearest free
site. The top's clock slew is judged by sign-off, and no slice's branch
has a wire longer than its share of the way. A slice that runs early at FF
costs hold on its outputs into the top, which the top's sign-off judges.

Finding of the release runs
---------------------------

Flat timing of the ``make signoff`` run of 5bd0f0d gave a finding that no
review had raised (V1). Release 1.4 keeps the views as they are, and the
views and the flow's hold margins were changed after it. The top's
release run of 7571947 gave a second (M1), which the flow now covers.

.. list-table::
   :header-rows: 1
   :widths: 14 28 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1. The slice's view carries no derate
     - ``write_timing_model`` sets the constraints' derates aside, so the
       slice's Liberty view holds none of the 5% OCV on the slice's own
       clock and input paths. The top's layout flow and sign-off, and the
       top's own view at its header ports, read the header inputs' hold
       about 10.5 ps kinder than flat timing. On 5bd0f0d slice 2's
       ``hdr_data[101]`` asks 77.5 ps of hold after its ``clk`` pin in
       the view and 88.7 ps flat (5% of 123.9 ps of clock path late and
       of 40.1 ps of input path early). A two-flop probe in OpenSTA with
       derates of 0.5 and 1.5 set wrote the same model as with none, while
       its own hold slack fell from 13.4 to 2.3 ps.
     - medium
     - Not changed in 1.4. The top's hold ECO repairs each slice pin to
       16 ps in the view where setup allows, which covers the gap with
       about 5 ps to spare. On 2661c90 the worst hold in the view lies 8.6
       to 9.6 ps above the worst flat hold on every slice, and slices 3 and
       7, whose pins have too little setup room for a buffer, read +4.1 and
       +3.1 ps flat. On release 1.4 (b250b5f) the gap is 8.7 to 9.7 ps, and
       slices 3 and 7 read +4.2 and +2.7 ps flat.
       A view with the derates folded into its arcs, or a top flow that
       times the slices flat, would remove the allowance.
       The slice's views now carry the derates in their arcs
       (``flow/abstract.tcl``). On release 1.4's layouts the header holds
       at FF then read from 2.2 ps harsher to 1.1 ps kinder than flat,
       against 5.3 to 10.2 ps kinder with 1.4's views. The views now also
       index their checks and clock-to-output tables by the pins'
       transitions, and the check's flat session counts the port budgets
       from the top's own reference registers. The view then reads at most
       2.6 ps kinder in hold at FF and 3.7 ps in setup at SS, and 11.6 ps
       on the ring hops between slices. The hold margins are gone: every
       hold repair on the routed layout works to the SDC and one 4 ps
       guard, which covers the view's 1.9 ps at most on the ``clk`` pins
       in the first attempt's views (plan, Timing margins). A trial of the
       hold ECO on 1.4's routed databases bought 22 buffers at the slice
       and 83 buffers and 72 delay-cell swaps at the top (1.4: 67, 263 and
       384). It left six header pins of slice 7 at -0.6 to -0.1 ps in the
       view, since the 32 ps setup margin at a slice pin, which is still
       set for views without the OCV, bars a buffer or a delay cell there.
       The finding is closed for hold in the flow. It stays open until the
       setup margin is set for the new views, the guard is checked against
       the second views' 2.6 ps, and a top is built and timed flat on them.
     - ``make check-flat``, the per-slice header table of each run, and
       ``make check-boundary`` at every slice pin (runs/flat_timing.rst).
       The hold ECO trial (runs/flat_timing.rst, Hold guard of the ECOs)
       did not run its reroute and flat timing to the end.
   * - M1. The ECOs time ``func`` alone
     - In ``shift`` and ``mbist`` the test clock muxes put the ring
       master's registers on ``clk``, 67 ps after the register that the
       port budget counts from. On the top rebuilt at 7571947,
       ``ring_req_valid`` into ``ring_req_ready`` (80 ps through three
       cells at SS) missed hold by 0.7 ps at SS in ``shift`` in sign-off,
       while every stage of the flow read only ``func``.
     - high
     - The top's hold ECO ends with rounds that list the endpoints of
       ``shift`` and ``mbist`` under 2 ps at SS or FF and slow one cell of
       each in ``func`` where its setup allows (``flow/mode_hold.tcl``). On
       b250b5f one swap took the path to +4.4 ps in the flow and +4.0 ps
       in sign-off.
     - The top's sign-off and ``--release`` of b250b5f (runs/signoff.rst).

Review of metal revision 2
--------------------------

Metal revision 2 punts a disabled SID entry as ``sidoff`` (13) and gives
the IDCODE version 2, on release 1.4's base layers (doc/eco.rst). A
reviewer with only the requirements, the changed plan and the RTL change
worked its cases, and ran small Yosys probes on a synthesis of the changed
module. The encoding, the priority and the counters were found right: 13
and 9 differ only in bit 2, so only ``sid_punt[2]`` changes at the slice,
and only ``u_tap.data_shift[28]`` and ``[29]`` at the top.

.. list-table::
   :header-rows: 1
   :widths: 14 28 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1. The sidoff term needs each way's key match without its
       behavior term
     - The released netlist merges the behavior 3 term into each way's
       compare tree, so no net carries the match alone, and the slice
       has one SID cluster of 18 gates.
     - high
     - The cone rebuilds both matches from the release's compare groups
       and takes 11 of the 18 gates of ``spare_sid_table_0``, 12 um from
       the compare gates.
     - ``flow/metal_cones.tcl`` and ``equiv`` on the changed slice
       (runs/metal_rev2.rst).
   * - W2. A reroute of every signal net puts the slices' thin boundary
       margins at risk
     - The procedure rerouted every signal net (R4), and a metal change
       can neither size nor swap a cell to win the margin back.
     - high
     - Only the changed nets are routed, on M2 to M4, with every other
       net held as it was. On the trial slice the other 26,969 nets keep
       their wiring exactly and the slice's setup and hold stay as they
       were.
     - runs/metal_rev2.rst. Flat timing with the changed views is not
       run yet.
   * - W3. No test of the change, and the bench and model expect 9 and
       the old IDCODE
     - A bench run at revision 2 fails on the IDCODE, and passes without
       ever sending a disabled entry.
     - high
     - The model and bench carry both revisions. The lookup run sends
       disabled entries in each way and both, beside an empty word, a
       key one bit away or a hit in the other way, and once behind an
       earlier punt. The mixed traffic draws them and must reach 13 at
       revision 2.
     - runs/function_rev2.rst: every run passes at both revisions, the
       revision 2 bench fails on 1.4's RTL, and the eight mutants on the
       new lines are caught.
   * - W4. The interface specification still gives sidmiss for a
       disabled entry and the old IDCODE
     - The bench is written from the specification, which has no code 13.
     - medium
     - The specification gives both revisions, code 13 in sidmiss's
       place and the IDCODE of each revision.
     - doc/interface.rst.
   * - W5. The IDCODE reaches the gate-level TAP bench through the BSDL
     - ``handoff/tap_facts.tcl`` reads the IDCODE from the BSDL for the
       routed-netlist bench, so one file cannot serve 1.4 and 1.5.
     - medium
     - The revision's BSDL is ``eco/1.5/handoff.patch``, which ``make
       rev2-sources`` applies to a copy, and ``handoff/tap_facts.tcl``
       reads 0x25E0E001 from it. ``METAL_REVISION=2`` runs the gate-level
       benches from that BSDL, and the four-state bench takes
       ``SRE_METAL_REVISION`` for its IDCODE.
     - ``make fourstate FOURSTATE_REVISION=2`` passes on revision 2's RTL
       and fails on 1.4's (``shifted IDCODE 15e0e001, expected
       25e0e001``). The gate-level MBIST bench with revision 2's TAP facts
       fails on 1.4's routed netlists (``the register after reset captured
       ...0001``). On revision 2's routed netlists it reads
       ``00100101111000001110000000000001`` and passes, in the project
       checks of release 1.5's ``make signoff`` of acf5ab7, which ended
       with exit 0 (runs/metal_rev2.rst). Closed.
   * - W6. The TAP has no spare cluster
     - The plan's clusters stand at the result stages and the counters.
     - low
     - The IDCODE capture takes 6 gates of ``spare_counters_1``, 45 um
       from the TAP. Its paths run at the TCK period.
     - runs/metal_rev2.rst.
   * - W7. The RTL change is kept as whole files
     - The requirements ask for an ECO's RTL change as a patch that make
       applies to a copy.
     - medium
     - The change is ``eco/1.5/rtl.patch``, which ``make rev2-sources``
       applies to copies in the build folder. The copies are identical to
       the whole files that the function and ECO trials used.
     - ``make rev2-sources``.
   * - W8. ``[frozen]`` proves no more than its start allows
     - A start in ``build/`` is the rebuilt base, and the top's check sees
       each slice as one master.
     - medium
     - The change is built in the build folder of release 1.4's run.
       ``eco/1.5/base.sha256`` holds the checksums of 1.4's final
       databases, netlists and GDS at both levels, and ``make signoff``
       stops unless the built base matches them and each level's sign-off
       run in the folder passed on those files (``flow/base_release.py``).
       The slice's own ``[frozen]`` holds the slice's base layers.
     - ``flow/base_release.py`` passes on 1.4's build folder and fails on a
       listing with one checksum changed. Release 1.5's ``make signoff``
       ran on the listed base, and ``frozen`` passed at both levels from
       1.4's released databases, in the ``make signoff`` of acf5ab7 and
       its ``--release`` runs (runs/metal_rev2.rst). Closed.
   * - W9. The register comparison needs a null run
     - Scan flops, clock gates and hold buffers could make every register
       differ, or hide one.
     - medium
     - The changed layout's netlists prove equal to the changed synthesis
       at both levels, and one inverted spare makes the check find
       ``sid_punt[2]``.
     - runs/metal_rev2.rst.
   * - W10. The new slice path starts at the SRAM read data
     - It adds about five spare gates and loads the compare nets.
     - medium
     - ``sid_punt[2]`` reads +63.2 ps of setup at SS and +58.9 ps of hold
       at FF in the trial.
     - runs/metal_rev2.rst.
   * - W11. The IDCODE's manufacturer field is zero
     - Bits 11 to 1 hold no JEP106 code, so the IDCODE tells revisions
       apart but names no maker.
     - low
     - Not changed. The field is legal, and the block has no code of its
       own.
     - The BSDL.
   * - W12. The router keeps no corner spacing to held special wires
     - On 1.4's slice, whose SRAM pins near the spares carry ten more hold
       buffers than the trial's base, each route round left 2 to 6
       corner-spacing markers on M3 between a changed net's line end and a
       held net's via, 18 nm apart, and obstructions only moved them. The
       same geometry checks clean against special wires and fails against
       regular ones, so the router never saw the rule. The marker filter
       also dropped markers on bus-bit nets.
     - high
     - The route holds the nets with a port or wiring above M4 as special
       wires and every other net as regular wiring marked FIXED, which the
       router checks against but does not move. The filter reads the
       markers' sources as words.
     - The slice's route of 1.4's base: 0 markers in its first round, 27
       nets rewired, M5, M6, V4 and V5 unchanged (runs/metal_rev2.rst).
       Both levels' routes, taken as built by the ``make signoff`` of
       acf5ab7, pass ``routing``, ``drc`` and ``frozen`` in its sign-off
       and ``--release`` runs. Closed.

Review of release 1.6's clock gates, tree and views
---------------------------------------------------

Release 1.6 adds register clock gates, builds the top's tree from the
builder's own clustering with no clock pin moved afterwards, and writes
the slice's views with the block's OCV. A reviewer with only the
requirements and the changed plan looked for faults and showed the first
two on copies of the trial databases: the merged tree stage on the
clock-gated top of the gating trial, and a flat shift session of its
netlists.

.. list-table::
   :header-rows: 1
   :widths: 14 28 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1. The tree built in shift leaves the gated registers without a
       clock
     - The tree was to be built with ``test_mode`` and ``scan_en`` at 1,
       but with the kit gate's test enable held high the timer passes no
       rising edge through it. On the gated top the builder logged
       CTS-0179 for the gated registers, added 129 delay buffers and put
       them at 1,160 ps at SS against 763 ps for the others, and the
       branch step stopped on the 65 gates beside the mux.
     - high
     - The tree is built with ``test_mode`` at 1 and ``scan_en`` at 0,
       since the mux selects on ``test_mode`` alone. The branches count
       the gated registers in the core mean and pass the gates by when
       they look for the mux's input.
     - The top's tree stage on the gated netlist (runs/tree_builder.rst).
   * - G2. Flat shift timing leaves the slices' gated flops unclocked
     - The top's shift constraints hold each slice's ``scan_en`` pin,
       which reaches the slice's own gates in the flat netlist: 1,691 of
       4,362 scan flops of ``u_slice0`` had no rising clock, and the flat
       check reports only the worst path.
     - medium
     - The flat session holds ``scan_en`` only where it is no gate's test
       enable, and the flat check fails on a register without a clock.
     - ``make check-flat`` and its negative test (runs/flat_timing.rst).
   * - G3. The top's hand-off model carries none of the top's own OCV
     - The views change reaches the slice's views only, so the top's model
       reads its input checks about 5% of the top's internal paths kind.
     - medium
     - Not changed in 1.6 yet. The integration notes say so.
     - Open: the view-against-flat comparison at the top's pins.
   * - G4. The hold ECOs' new target is not stated
     - The plan still gives the 5% allowance and a slice-pin repair, and
       the guard that replaces them has no value or derivation.
     - medium
     - The plan's Timing margins give the guard, derived from the
       measured view-to-flat differences on the slice's pins.
     - The hold ECO trial on 1.4's routed databases (runs/flat_timing.rst).
   * - G5. One view a corner misreads two checks
     - With one slice view a corner the top's flow reads slice outputs up
       to 17 ps late in hold at SS and up to 10 ps early in setup at FF.
     - low
     - Not changed. Both checks have tens of ps of room on every path.
     - ``make check-flat``, which times setup and hold at SS and FF.
   * - G6. The hold-cell check missed delay cells of other flavours
     - ``checks/hold_buffers.tcl`` matched RVT delay cells only, and the
       top of 1.4 held 15 LVT ones from the ECO's second pass.
     - low
     - The check counts every flavour: the top of 1.4 reads 3.18%, not
       3.16% (found by the power breakdown).
     - ``make check-hold``.

Findings at the slice's pins and in the hand-off views
------------------------------------------------------

These were found on the signed layouts of release 1.5, by a check of the
interface specification's rules at every slice's own pins and by reading
the views flow against the sign-off configuration. Release 1.5.1 carries the
mends (metal revision 2.1, eco/1.5.1).

.. list-table::
   :header-rows: 1
   :widths: 14 28 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. The result word is not zero at core reset entry
     - A one-beat packet offered every cycle, and ``rst_n`` low for
       50 ns: at the edge where the slice's logic enters reset,
       ``res_valid`` falls but ``res_data`` and ``res_tag`` keep the word
       that was about to leave, for one cycle. The top's result stages
       hide it at the top's pins.
     - medium
     - ``res_data`` and ``res_tag`` load only on ``rst_n & in_valid``,
       the term that clears ``res_valid``.
     - The slice's assertion ``result_zero_while_invalid``;
       ``make reset-zero-negative``; the ``[[fault]]`` of the revision
       2.1 configurations.
   * - R2. The ring frame is not zero at ring reset entry
     - A read request to the node, with ``ring_rst_n`` falling so that the
       ring logic enters reset at the edge at which the response would
       leave: ``ring_out_valid`` is 0 while ``ring_out_data`` carries the
       response for one ``ring_clk`` cycle.
     - medium
     - ``ring_out_data`` loads a frame only while the ring logic's reset
       is high. No other register had the same cause.
     - The slice's assertion ``ring_frame_zero_while_invalid``
       (``+test=reset_all`` and ``+test=reset_ring``);
       ``make reset-zero-negative``.
   * - R3. The top's timing models leave out the top's OCV
     - The top's Liberty is written by ``write_timing_model``, which
       drops the SDC's derates, and ``make check-views`` timed the routed
       top without them, so its agreement says nothing of the signed top.
     - medium
     - Not mended in release 1.5.1. The models' kindness against the
       derated top is measured and listed as a miss.
     - ``make views-ocv-gap`` (runs/views.rst); a row in signoff/pending.
   * - R4. The top's static crossing waiver covers every result bit
     - The entry named ``u_slice*.res_data`` for three tied bits, so a
       bit that lost its clock arc in a slice view would pass unreported.
     - low
     - The entry names ``res_data[50]``, ``[51]`` and ``[52]``.
     - Sign-off ``crossings`` of the top.
