Design review
=============

Each row is a fault found in the specification before design work, with a
failing case worked through it; cases R12 to R16 came from a second reading
of the specification against the requirements, R17 and R18 from the
hand-off views of the first release, R19 to R21 from the WINDOW_ERRORS
change, R22 to R25 from the plan of release 2.0 and R26 to R29 from the
area recovery of release 2.1. The table keeps the result
and names the test or run that checks each case. The runs are listed in the
Verification plan, Runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Checked by
   * - R1
     - From a random start the flops that form the root clock gate's enable
       are unknown or 0, so the gated branch never sees its reset. One NDR at
       idle leaves the pool while half A is in C, the enable falls and half B
       is never built.
     - high
     - The enable includes the synchronized core reset, held for two
       synchronizer stages and two gated edges, and every valid stage up to
       W, a pending half B and the prefetch pointer.
     - four-state reset run; bench ``test=latency`` (single headers from
       idle); bench ``test=idle`` from a random start
   * - R2
     - A credit pulse, an acknowledgement request, a status read or a
       tx_rst_n pulse at idle lands on a stopped flop and is lost, or 34
       stale halves go out.
     - high
     - North capture, the status request synchronizer and the FIFO
       read-pointer synchronizer are on the free clock, and every pending
       request wakes the core.
     - bench ``test=wake``
   * - R3
     - core_rst_n alone clears the write pointer from Gray 011111 to 0, and
       the tx side can catch any mix of five falling bits.
     - high
     - The pointers reset only while both resets are asserted. A reset of
       one side alone empties the FIFO by the drain, which steps the read
       pointer one flit at a time.
     - bench ``test=cdc`` and ``test=resets``; sign-off crossings (not yet
       judged)
   * - R4
     - Flits queued in the FIFO when tx_rst_n pulses are never sent and
       never replayed, because the receiver sees no gap. A pre-reset ack
       after core_rst_n frees flits past the next number.
     - high
     - After a drain caused by tx_rst_n the replay engine resends from the
       oldest unacknowledged flit by itself. core_rst_n alone is a
       link-layer reset. Numbers outside the window are ignored.
     - replay model; bench ``test=resets`` (tx_rst_n mid-burst, stale ack)
   * - R5
     - The staging read address, taken from the picks through a 32:1
       pointer mux and a 260 um net to eight macros, closes the one-cycle
       loop 140 ps late at the slow corner.
     - high
     - The read address comes from a register that holds the oldest ready
       DRS a cycle ahead, and the read data is taken by stage B.
     - placed slow-corner timing of the loop and the staging address paths
       (First placement, Results)
   * - R6
     - Two lines starting in one half need two staging reads in one cycle.
       Waiting a cycle each flit gives 0.70 lines per ns against 1.0.
     - medium
     - A half carries at most one line, read from the registered pointer in
       its S cycle, so one read per cycle always suffices and every half
       carries a line when reads are queued.
     - bench ``test=workload`` (``lines_per_half`` at least 1.0);
       ``test=mixed``
   * - R7
     - The west port accepts a response on the edge at which core_rst_n
       resets the ready flop.
     - medium
     - Every ready and acknowledge output is ANDed with its reset
       synchronizer's output, which asserts asynchronously.
     - bench ``test=resets`` (each reset at every phase of a transfer)
   * - R8
     - cfg_rst_n alone returns the rate bit to its reset value and moves
       tx_clk to pclk, and multi-bit fields cross unsynchronized.
     - medium
     - The rate is held in the pclk domain, loaded by a level handshake and
       reset only by tx_rst_n.
     - bench ``test=regs`` (cfg_rst_n alone at 32 GT/s); sign-off crossings
       (not yet judged)
   * - R9
     - Each macro clock pin loads as much as 52 flop pins. Hung on a leaf
       after the tree, one staging macro adds 30 ps of skew.
     - medium
     - Every macro clock pin is a sink of the register tree from the start.
     - skew and insertion script after the tree and after routing
   * - R10
     - A nak with 32 flits queued replays only after they have gone out, so
       32 flits go twice and the replay starts late.
     - medium
     - On a nak the unsent flits are drained first, then the replay is
       written.
     - replay model; bench ``test=nak`` (nak under full load)
   * - R11
     - West outputs have 93 ps left for clock-to-output at the 380 ps
       insertion cap.
     - refuted
     - Port budgets count from the mean clock arrival at the registers, so
       only the OCV share of the insertion remains.
     - routed port timing of ``mc_*_ready`` in func_64g at the slow corner
   * - R12
     - The check bytes at 250 and 253 belong to codeword 0 but 250 mod 3 is
       1, so lanes 10 to 15 carry two consecutive bytes of one codeword, and
       a burst on one lane defeats the code.
     - high
     - Byte i belongs to codeword i mod 3 over the whole flit: codeword 0's
       check bytes are 252 and 255, codeword 1's 250 and 253, codeword 2's
       251 and 254.
     - every bench run (the receiver model applies i mod 3 to all 256 bytes)
   * - R13
     - A read header is sent whose line is not yet in the buffer, so the
       receiver takes the next slots as its data, and another line's data
       stands between a header and its chunks.
     - high
     - A DRS header stands only at position 0 of slot 0 or slot 8, and only
       in a half whose line read is issued in its S cycle. Its chunks fill
       slots 1 to 4 or 9 to 12 of the same half.
     - every bench run (the receiver model parses by position)
   * - R14
     - A nak that arrives with the core clock stopped is captured but starts
       no replay until other traffic wakes the core.
     - high
     - Captured acks and naks, valid ingress registers and pending status
       requests are terms of the enable, each held until the gated logic
       takes it.
     - bench ``test=wake`` (nak at idle)
   * - R15
     - A replayed flit that had carried an acknowledgement has no sequence
       number, so after a tx_rst_n pulse the receiver accepts a duplicate as
       a new flit.
     - high
     - A replayed flit carries SEQ with its own number and passes stage C
       for a new CRC and new check bytes. Acknowledgements ride only on new
       flits.
     - replay model; bench ``test=resets`` and ``test=nak``
   * - R16
     - Case analysis on the rate mux enables removes the checks that keep
       tx_clk free of short pulses. An enable that arrives 600 ps after the
       falling edge gives a 400 ps pulse.
     - high
     - The enables are never set constant. Each functional mode stops the
       unselected clock at its gate's output, and gating setup and hold are
       checked on both branches.
     - sign-off slack (gating) in func_64g and func_32g; bench ``test=rate``
   * - R17
     - A parent grid on M8 and above has no shape to land a via on. The
       block's supply pins are its M6 straps, and the abstract blocks M7,
       which carries signals over the whole die.
     - high
     - The block's grid adds M7 straps over its M5 pairs. They are the
       supply pins, the abstract leaves them open on M7, and nothing of the
       block lies above M7.
     - ``make abstract-check`` with its two planted faults; sign-off grid and
       ir checks fed at the M7 pins
   * - R18
     - At 32 GT/s the timing models have no arc to ``pipe_tx_clk``, so a
       parent timer can't time the PIPE TX interface against its forwarded
       clock.
     - high
     - The hand-off adds the pclk to ``pipe_tx_clk`` arcs through the
       divider from the block's own timing, and the hand-off SDC defines the
       divided clock.
     - ``make liberty-check`` in every mode and corner, with the planted
       fault that removes the arcs
   * - R19
     - The first reading of the WINDOW_ERRORS counts contradicts itself.
       With oldest 100 and flits 100 to 109 out, an ack of 103 and a nak of
       105 in one cycle are both accepted, yet the ack changes nothing that
       the nak alone would not. An empty window at 37 and a nak of 37 only
       force SEQ.
     - medium
     - The counts follow the window logic as built. ACK_IGNORED counts a
       captured ack that is not accepted, NAK_IGNORED a captured nak that
       neither starts a replay nor names the next number, and the
       specification spells out both cases.
     - bench ``test=window`` (cases A and B, and a nak inside the range that
       the same cycle's ack frees) on the patched RTL
   * - R20
     - After core_rst_n, before the first drain, the release 1.1
       specification ignores every ack and nak, but the window logic takes a
       nak of the next number (0 with an empty window) and forces SEQ.
     - medium
     - The release 1.2 specification states the built behaviour, and the
       counter follows it.
     - bench ``test=window``, reset-interval case, with the counts and the
       first flit's command checked, and one reset for each core_clk edge
       from the release of core_rst_n to the first west transfer, with an
       ack and a nak on that edge alone (edges 1 and 2 are still in reset,
       edges 3 and 4 are captured)
   * - R21
     - 32 new scan flops on one chain would make its length differ from the
       others by 32, where the layout check holds them within one, and the
       scan flush rejects flops missing from the chain report.
     - medium
     - Two new flops join each of the 16 chains, between two flops of the
       core tree or ahead of a chain's first flop, and the chain report is
       written from the changed database.
     - ``make window-errors-check-layout-check`` and
       ``make window-errors-check-scan-flush`` on the changed layout
   * - R22
     - Border times measured in one run give each unit on a path the whole
       slack of that path, so the budgets along the slot-choice loop or
       stage C add up to more than the period, and units built alone to
       them miss it together.
     - serious
     - The border file holds budgets. ``make borders`` times the border run
       (units on synthesis's own guesses, placed on the release floorplan)
       flat, and shares the slack of the worst path through each border bit
       between the units on either side in proportion to their delay, at
       every level of the hierarchy.
     - flat timing of the synthesized and placed netlists against release
       1.1 (``make synth-timing``, ``make place-timing``), recorded with the
       border file (Synthesis run record, Release 2.0)
   * - R23
     - A group that joins u_build to a unit where late changes land brings
       back the 1.2 equivalence failure, and a probe in fpk_regs alone
       cannot show it.
     - serious
     - No group is used: every unit is built alone. Probes change u_select,
       u_replay, u_regs and u_ingress, and one adds a status word in
       u_replay.
     - ``make probe-check`` (every other unit byte for byte) and ``make
       probe-equivalence`` against the routed netlist (every register
       decided, the changed ones differ)
   * - R24
     - Spare flops only on the gated core tree cannot serve fixes in the
       cfg_clk, tx_clk or ungated core logic.
     - serious
     - Each spare flop takes the tree of the functional flops within 10 um,
       and the first flop of each status group takes cfg_clk. Spare flops
       are on the scan chains, with lockup latches where a chain changes
       tree.
     - ``make spare-map`` (flops by tree), sign-off's crossings check, the
       clock tree check and the idle power run with the spares
   * - R25
     - One AOI22 and two inverters a group cannot carry a 32-bit status
       change within 20 um of its registers.
     - minor
     - The groups along the south edge by the ``cfg_rdata`` pins add 16 AO22
       and 4 inverters each.
     - ``make spare-map`` (AND-OR cells within 20 um of each status word's
       registers)
   * - R26
     - A starting utilization of at most 62.0% that counts the spares cannot
       be reached on the fixed outline. A point is 429 um2 of the 42,901 um2
       core, the spares add 0.4 point, and with every unit at its 1.1 size
       the figure is still about 62.3%.
     - serious
     - Starting utilization is measured as the outline was sized, from the
       synthesized netlist with scan flops at their twins' area and the
       macros, and held to at most 62.0%. The figure with the spares is
       reported beside it.
     - the layout check on the floorplan database, both figures (Area
       recovery run record); open at 62.6% in signoff/pending
   * - R27
     - A reset register per unit releases the unit one edge late. The ack or
       nak on the third edge after the release is lost and the first west
       transfer moves to the fifth edge.
     - serious
     - Per-unit reset fan-out may be a buffer tree, never a register stage.
       No tree was built, because 38 buffers and inverters carry the core
       reset to its 5,201 loads in 2.0.
     - the locked bench (window and resets runs) on the RTL and the
       gate-level netlists, in the whole sign-off run
   * - R28
     - Budgets taken with propagated clocks hand out insertion delay and
       skew: a capture side given its own 40 ps leaves the other unit a
       border time past the period.
     - serious
     - ``make borders`` times the base release's routed layout with ideal
       clocks, gives a side of at most a register and a mux only its own
       delay, and shares the rest so that the shares along a crossing path
       add up to at most the period less setup and uncertainty. Both
       candidates lost setup in layout, so the release keeps 2.0's budgets.
     - flat synthesized and placed timing of each candidate against 1.1 and
       2.0, and their layouts (Area recovery run record)
   * - R29
     - Judging the cell count at placement misses the cells that later
       stages add. 2.0's clock tree, routing and route ECO stages added 8,884
       cells.
     - minor
     - The placement ceiling is 85,000 less 8,884, or 76,116, and the
       sign-off count decides.
     - ``make cell-table`` (cells by stage and flow class, both limits);
       open in signoff/pending
