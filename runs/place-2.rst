place-2: the pixel port fence diverges
======================================

With the high-fanout nets kept from the placer, the next run stopped on the exclusive region
that fenced the 29 pixel port registers into a 70 um box west of the A1/A2 pair. The region's
own overflow grew without bound from iteration 1,800 on, while the rest of the design converged::

    1990 |   0.5398 |  3.006693e+06 |   +0.00% |  8.13e+29 |  (pixel_port_registers)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
    invalid step length (Inf or NaN).

We dropped the region. The registers are now placed row by row in the same box before global
placement and fixed, so that the placer pulls their fan-in towards them and detailed placement
leaves them alone.

=================  ==========================  ==========================
item               before                      after (place-3)
=================  ==========================  ==========================
global placement   GPL-0305 at iteration 2030  converges, overflow 0.10
=================  ==========================  ==========================

Only 29 of the 33 pixel bus bits have a register: synthesis ties ``pix_data[15:12]`` low, since
the RTL drives them with constants.
