Run 06: SRAM clock offset, one attempt
======================================

Run 05's clock report missed its own bound of 30 ps between an SRAM clock pin
and the mean clock arrival at the registers, at two of the four symbol RAMs::

    u_sym_ram2.u_macro/rclk                      late  +31.3 early  +17.0 ps from the register mean  FAIL
    u_sym_ram2.u_macro/wclk                      late  +31.3 early  +17.0 ps from the register mean  FAIL
    u_sym_ram3.u_macro/rclk                      late  +30.1 early  +16.1 ps from the register mean  FAIL

Cause
-----

On the extracted wires of run 05, at the slow corner, the offset of
``u_sym_ram2`` splits in two parts. The BUFx12 that drives the SRAM clock pin
and its wire take 52.0 ps, against 33.6 ps on average from a leaf buffer's
input to its flops, which is 18.3 ps. Every SRAM clock pin shows such a step,
from 13.9 to 18.3 ps. The rest, 13.0 ps, is a late branch: the tree's half that
holds the four symbol RAMs slows more in routing than the placement estimate
shows, so the leaf that looked on time at the clock tree stage arrives late
after routing. Feeding the late buffers from earlier leaves was tried on the
global routes and made the offsets worse (up to +34 ps), because the nearest
earlier leaves lie 30 to 70 um away.

Attempt
-------

The SRAM clock buffer became a BUFx12f, which at this load drives the pin in
37.4 ps against 47.3 ps, in a flow run of its own (``make BUILD=build/cpt_try``).
Every SRAM clock pin then lay within 23.5 ps late and 12.6 ps early of the
register mean, and the router's final setup and hold slack stayed at +16.9 and
+9.7 ps. The detailed router, however, left one spacing violation on M7, on the
clock net that feeds the two southern symbol RAMs, which the signed-off layout
does not have and which the sign-off routing check would fail. The change was
not kept, and the miss stands in ``signoff/pending`` with run 05's figures.
