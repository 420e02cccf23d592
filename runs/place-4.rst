place-4: the flow checks find open supplies and unconstrained reset inputs
==========================================================================

The flow checks, run for the first time on a placed database, failed in both modes. Cells added
after the grid (repair buffers, tie cells, port buffers) had no supply nets, and the first stage
of each reset's release synchronizer in the other domain was unconstrained, because the reset
inputs had a maximum delay but no input delay::

    FAIL supply pin place11302/VDD is not on a POWER net
    FAIL 26842 more supply pins are unconnected
    FAIL check_setup: Warning: There are 2 unconstrained endpoints.
      u_reset_control.u_core_clear_sync.meta$_DFF_PN0_/D
      u_reset_control.u_fabric_clear_sync.meta$_DFF_PN0_/D

Placement now ends with ``global_connect``. Each reset input gets a zero input delay on its own
clock, so the existing ``set_max_delay -ignore_clock_latency`` of 8.333 ns bounds every path from
it, and the hold false path stays. In shift mode a third endpoint (``core_ready``) was affected
in the same way and is covered by the same change.

=======================  ==============  ==============
item                     before          after (place-5)
=======================  ==============  ==============
unconnected supply pins  26,846          0
unconstrained endpoints  2 (func), 3     0
=======================  ==============  ==============
