Constraints against the early sign-off
======================================

The placed database of the first run (QUEUE_DEPTH 8) was given to the early sign-off
with both modes, ``func`` and ``shift``, and to the CI checks of the flow
(``flow/scripts/ci_checks.tcl``, ``flow/check_floorplan.tcl``).

First attempt
-------------

The tool's own lines::

    FAIL  constrained  17 of 19 items passed
            fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], scan_in[1], ...
            fail output_delay/func: 8 outputs have no set_output_delay: scan_out[0], scan_out[1], ...
    FAIL  sdc          20 of 21 items passed
            fail load/shift: pt_in_ready: 4 fF (above 0 and at least 10)
    FAIL  exceptions   2 of 3 items passed
            fail paths: 2 of 18 exceptions match no path in any mode: set_false_path at
            flow/constraints/func.sdc:78, set_false_path at flow/constraints/func.sdc:79

and from the flow's own check of the functional mode::

    Warning: There are 18 unconstrained endpoints.
      core_reset.first_stage$_DFF_P_/D
      fabric_reset.first_stage$_DFF_P_/D

Diagnosis and fixes
-------------------

The scan ports had only false paths in functional mode. Without a port delay there is no
path for the exception to cover, and the port counts as unconstrained. They now carry
their shift budgets on their own chain clocks, and the false paths then cut real paths.

A reset pin with only ``set_max_delay`` starts no clocked path, so the timer lists the
first stage of each reset synchronizer as unconstrained in every mode. Each reset pin now
has an input delay of 0 on its own clock, which only starts the path. The bound replaces
the setup check and hold stays cut, and the sign-off notes the two pins as "timed by
set_max_delay alone".

In shift mode the west port entry of the limits does not apply, so ``pt_in_ready`` falls
under the 10 fF of every other port. The shift constraints load every output with 10 fF.

After the fixes
---------------

Both databases that followed (QUEUE_DEPTH 8 and 5) gave::

    PASS  lock         1 of 1 items passed
    PASS  placement    2 of 2 items passed
    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: core_rst_n, fabric_rst_n
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    SIGNOFF PARTIAL

The flow's checks pass on the QUEUE_DEPTH 5 placement: no endpoint is untimed in both
modes (8 chain heads are untimed in functional mode only, 13,684 data inputs in shift mode
only), no SDC name matches nothing, the SRAMs are fixed, inside the core and apart,
placement is legal and every supply pin is connected.

The floorplan check was shown to fail on a deliberately bad input: bank 2 turned to MY in
a copy of the placed database, and ``MAX_ROUTING_LAYER = M9`` in a copy of the
configuration. It exits 1 with 170 failures, among them::

    FAIL MAX_ROUTING_LAYER is 'M9', not M7
    FAIL set A bank 2 is MY, not R0
    FAIL set A east column is not two SRAMs one above the other
    FAIL 3507 standard cells inside SRAM keep-outs

Since RTL freeze the check also holds the die to the frozen 191.16 x 127.44 um. On the
placed database of run p2 it passes. On a copy whose die was widened by 1.08 um it
fails, and the east pins then leave the die edge too (201 failures)::

    FAIL die is 192.24 x 127.44 um, not the frozen 191.16 x 127.44 um
    FAIL node_out_data[0] is on the inside edge on M4, not right on M4

The early runs used a configuration with both modes and the scan insertion listed, ahead
of the project's own sign-off configuration, which had neither yet.
