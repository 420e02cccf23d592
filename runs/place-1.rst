place-1: timing-driven placement stops on the core reset net
==============================================================

The first placement of the full RTL (``MARCH_LANES`` 2, 58,485 cells after synthesis) stopped in
the second timing-driven pass of global placement. The placer's own buffering could not build a
tree for ``core_reset_n``, which is driven by the test-mode multiplexer of the core reset
synchronizer (an ``a21o``) and reaches about 2,000 flops across the core::

    [CRITICAL RSZ-2008] buffering pin _68107_/X: wire step options empty
    place: failed after 64 s

We kept timing-driven placement and took every signal net with more than 400 loads out of the
placer's buffering (``dbNet`` do-not-touch during ``global_placement``, cleared afterwards), so
that ``repair_design`` buffers those nets after placement. On this netlist that covers the two
resets, ``scan_en``, the tie nets and the gated clock nets.

=================  ==========================  ==========================
item               before                      after (place-2)
=================  ==========================  ==========================
global placement   stops, RSZ-2008             both timing passes run
=================  ==========================  ==========================
