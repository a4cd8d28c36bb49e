===========================
Gangjin-KDT design review
===========================

The plan was reviewed twice by reviewers who had no part in it and were given
only the requirements and the plan. They worked concrete cases through it and
reported the faults they could show. The first review found R1 to R10, and one
further report that was checked and not taken. A second review of the plan,
after the first fixes, found S1 to S6. Every fix is in the Gangjin-KDT
specification and the Gangjin-KDT interface specification. Bench runs are named
as in the testbench, and flow checks by the check that covers them.

.. list-table::
   :header-rows: 1
   :widths: 5 39 8 30 18

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A tile whose records arrive in Morton order (a 16 x 8 x 8 voxel block)
       sends 32 read pairs in a row to one bank. The hold fires every few
       cycles, and the up to three pairs already past the read address are
       lost, because the SRAM output is not held. Points go missing or come out
       stale.
     - high
     - The sequencer keeps a read and an accepted pointer, discards the pairs
       between them on a hold and resumes from the accepted pointer. The next
       digit is counted at acceptance into stage 4.
     - bench ``structured`` (voxel block with the skew off, whose holds fall
       in varying phases of the read pattern), ``random``. No run forces a
       hold in each phase from outside the block.
   * - R2
     - The root clock gate closes with ``pt_in_ready`` left at 1, so the first
       beat after an idle gap is taken on an edge that the input register never
       sees.
     - high
     - ``pt_in_ready`` is cleared before the ingest clock stops and raised after
       it restarts. An ungated flop samples ``pt_in_valid`` to wake the block.
       The root gate closes only with both output valids low.
     - bench ``idle`` (gaps before tiles, output ready low across idle entry,
       a tile offered as the clock stops)
   * - R3
     - A tile of 301 points reads 151 pairs, so a stale record enters the sort,
       overwrites a real one and is counted. Every odd tile loses a point.
     - high
     - Record bit 62 is a valid bit. Lane 1 of the last pair of an odd tile is
       invalid and is never counted, given an offset, queued, written or
       emitted.
     - bench ``sizes`` (1, 2, 16, 17, 301 and 1,024 points, and an overrun)
   * - R4
     - At reset the root gate is closed, so the synchronous resets never reach
       the flops behind it, and an output valid can leave reset at 1.
     - high
     - Every clock gate of a domain is forced open while its synchronized reset
       is asserted, and the minimum reset length counts the gate's cycle.
     - four-state simulation after reset (``xcheck.sh``), bench ``core_reset``
       (reset during ingest, a pass and emission, and while idle with the
       clocks stopped)
   * - R5
     - A reset of one domain alone flips a toggle at one end of a crossing, so
       the other end sees a tile-done event, a command or a configuration
       update that never happened, or misses one.
     - high
     - Crossing state at both ends and the core configuration shadows are
       cleared only by a joint reset.
     - bench ``core_reset``, ``fabric_reset`` (each reset in every cycle of each
       handshake, access in the first cycle after)
   * - R6
     - Two configuration writes in a row change the crossing data while the core
       loads it, so a shadow takes mixed bits. A write during a tile widens the
       window to the whole tile.
     - high
     - A fabric copy is loaded only with no request outstanding and held until
       acknowledged. The core stages it and loads its shadows between tiles. A
       write while a request is outstanding is sent again after the
       acknowledge.
     - bench ``config`` (writes every cycle and during tiles, each tile checked
       against the configuration at its start)
   * - R7
     - A byte write is answered with a one-cycle ERROR, so the next transfer
       completes before the master can cancel it.
     - high
     - ERROR takes two cycles, the first with ``ahb_hreadyout`` at 0. OKAY
       keeps zero wait states.
     - bench ``ahb`` (protocol checks on every response, error followed by valid
       accesses)
   * - R8
     - A sorted or structured tile steers every read group of a pass into one
       bank, a pass takes 800 to 1,000 cycles and the tile misses 5,500. With
       the worst emission the stall reserve is about 740 cycles, not 1,700.
     - medium
     - The bank of an address is skewed by two parities of its row under masks
       drawn per tile, such that consecutive addresses never share a bank. The
       schedule states the worst emission and the worst stall.
     - bench ``structured`` (sorted, structured and worst-emission tiles with
       their cycle counts), ``workload`` (sustained cycles per tile)
   * - R9
     - The port registers beside each SRAM violate its input hold at the fast
       corner by about 20 ps on all 592 input pins, and repair needs about 1,200
       buffers in the densest channels.
     - medium
     - Each SRAM clock pin is a tree target about 30 ps before its port
       registers, paid from setup slack that those paths have.
     - sign-off timing (hold at the fast corner), hold buffer count in the run
       record of the first routed run
   * - R10
     - The outline is sized at 54% from a first synthesis, and the queue depth
       is changed afterwards by up to several steps of about 345 um2, so the
       frozen die ends between about 51% and 57%.
     - medium
     - The depth is chosen from a trial synthesis and placement on a
       provisional outline. The design is synthesized again and the outline is
       sized from that netlist at RTL freeze.
     - floorplan check in CI (utilization of the frozen netlist)
   * - not taken
     - A 350 ps insertion delay would leave the east outputs 28 ps short of
       their 500 ps output delay.
     - none
     - Port budgets count from the mean clock arrival at the registers, as
       sign-off times them, and the receiver is clocked from the same matched
       spine, so the insertion delay is not spent from the budget. The port
       registers must sit near the mean arrival, and the plan requires it.
     - sign-off timing (port budgets and port register skew),
       ``port_skew.tcl``, ``insertion_delay.tcl``
   * - S1
     - A reset of one domain in the middle of a configuration update clears
       the copy, the staging or the pending flag at one end, and the update is
       lost while the register reads the new value.
     - high
     - The fabric copy, its stale flag, the core staging register and its
       pending flag are crossing state, kept through a reset of either domain
       alone, so the update completes after the reset.
     - bench ``config``, ``core_reset``, ``fabric_reset`` (reset in each cycle of
       an update)
   * - S2
     - Both output streams are fed from one read of the sorted tile. A receiver
       that waits for a point before it takes a descriptor, or the reverse,
       deadlocks the block.
     - high
     - The interface requires the receiver to accept each stream without
       waiting for the other and bounds a stall at 1,000 cycles. The emitter
       holds its read path so that nothing is lost.
     - bench ``backpressure`` (each ready held low up to 1,000 cycles while the
       other stream runs)
   * - S3
     - After a core reset in the middle of an input tile, the rest of that tile
       is taken as a new tile with wrong indices and a wrong size.
     - high
     - The flag that marks an open input tile is crossing state, kept through a
       core reset alone. After the reset, beats are dropped through the next
       ``pt_in_last``.
     - bench ``core_reset`` (reset in the middle of an input tile)
   * - S4
     - An AHB access that arrives while the fabric logic is in reset is answered
       OKAY and lost.
     - high
     - The address phase is captured by flops outside the reset,
       ``ahb_hreadyout`` is held at 0 until the reset ends, and the access is
       then performed. The interconnect must show ``ahb_hready`` at 1 for one
       cycle during the first fabric reset, so that those flops are defined.
     - bench ``fabric_reset`` (access in each cycle of the reset and in the
       first cycle after), ``ahb``
   * - S5
     - Resets that overlap only briefly are seen as joint at one end of a
       crossing and as single at the other, so one end is cleared and the
       other is not.
     - high
     - One request flop in the core domain, cleared by neither reset alone,
       decides the joint reset, and both ends clear under its handshake. The
       request is held 13 core cycles after the joint condition ends, so that a
       fabric end still acknowledging an earlier request sees it. The minimum
       overlap for a joint reset is 16 ns.
     - bench ``joint_reset`` (overlaps around the minimum, from random states,
       in each cycle of a crossing transfer)
   * - S6
     - The tile-done event crosses faster than the status snapshot, so the
       interrupt handler reads a tile count that does not yet include the tile.
     - medium
     - ``IRQ_STATUS`` bits are set only when the snapshot that carries them is
       loaded, with the statistics in the same cycle.
     - bench ``ahb`` (``TILE_COUNT`` read as ``irq`` rises)
