top-hold-3: hold batch of delay cells on top-groute-26
======================================================

The hold stage of commit 4e11f42 (``flow/top/hold.tcl``, with
``flow/top/supplies.tcl``) on ``top-groute-26``, 8 threads, 30 minutes
(03:21 to 03:51). Flow mode (scan enable free) for the batch, 10 ps margin.

What the batch does
-------------------

Every endpoint failing hold with the margin at either corner gets a chain of
the kit's hold cells (HB4xp67 first, then the smallest of HB3, HB2 or HB1
that covers the rest; counted at 33, 25, 18 and 12 ps at the fast corner
and 66, 50, 36 and 23 ps at the slow one). The chain stands in front of the
input pin of the endpoint's worst hold path nearest the endpoint whose setup
slack at the slow corner pays for it, so that a pin shared with a
setup-critical path is passed over; its cells stand between the pin and the
driver of its net, at most 3 um apart, and each joins the fence it stands in.
Then the layout is legalised and routed again globally.

Trials on ``top-groute-25``'s database with placement parasitics, same
script, 2 threads (``runs/top-cts-25.rst`` for the scan chains of that
database):

* chain cells in no group: 10,640 cells in 9,675 chains for 9,690
  endpoints; hold -94.5 to -70.1 ps, TNS -68.6 to -1.7 ns; but the
  legalisation moved cells up to 116.5 um (HPWL +11%) and setup fell from
  -222.5 to -299.3 ps;
* chain cells joining their fence: the same chains, legalisation at most
  27.6 um, HPWL +0%, hold -70.2 ps (TNS -1.8 ns), setup -222.5 ps unchanged.

Result on top-groute-26
-----------------------

* The stage's fresh global route (no overflow after 11 extra passes): setup
  -381.4 ps, hold -202.1 ps, TNS -50.8 ns (flow mode).
* The batch: 3,355 endpoints failing, 4,154 cells in 3,163 chains
  (``top-hold-1``: 15,818 BUFx2 for 8,554 endpoints); 53 endpoints on a
  shorter chain at their own pin, since no pin of their path had the setup
  slack. Legalisation at most 8.9 um, HPWL +0%.
* The new global route: no overflow after 11 extra passes. Flow mode: setup
  -365.4 ps, hold -128.0 ps, TNS -21.1 ns. Functional mode: setup -338.1 ps
  (TNS -314.4 ns), hold -128.0 ps (TNS -21.4 ns). Area 126,990 um2 (54%).
* 19,658 supply pins that ``global_connect`` had left open (the pads and
  slew buffers of the global-route stage, which are dont-touch, and the new
  chain cells) were connected.

Reading
-------

The worst hold left is at the fast corner from tile 1's cluster outputs into
merge pair 0's entries (-128.0 ps, D pins); at the slow corner the matrix
inputs into the regions' hit registers (-50.1 ps), whose setup is short too.
The new global route moved the clock: the registers read 1012, 1073 and
1101 ps (5, 50 and 95%) after it against 1046, 1062 and 1091 ps at the end of
the global-route stage, and each global route of the whole layout routes the
clock nets again, so a batch judged on one route is partly undone by the
next.

A second batch on the saved database (``HOLD_FROM`` the stage's output, 6
threads, outside the chain) began with a fresh global route of that
database, which read setup -348.6 ps and hold -183.0 ps, TNS -39.1 ns (flow
mode), against -365.4 ps, -128.0 ps and -21.1 ns from the stage's own route
of the same netlist at 8 threads: the clock's routes, and with them the
registers' arrivals, differ from one global route to the next by enough to
undo most of a batch. Its batch then stopped at its first new cell, whose
name the first batch had taken (``dbInst_create`` gives NULL); the batch now
skips the names in use.
