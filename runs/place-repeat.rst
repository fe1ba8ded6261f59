Repeatable placement
====================

The flow took its thread count from the environment (``LAYOUT_THREADS``, 4 by
default), so two runs could differ in it. Both the session and the command line
are now pinned to 8 threads (commits d21843d and 1779c96), and the flow takes
no other setting from the environment but those that ``LAYOUT_`` variables
name and that the stamp file ``environment`` records.

To prove it, the flow was run from the same netlist in separate folders, and
the SHA-256 sums that the layout tool prints for each DEF were compared. The
two runs at 4 threads ran the placement stage alone from the closing run's
grid database, with the thread count set by a wrapper script outside the
repository.

=============================  =======  =========  ==================
run                            commit   threads    ``4_place.def``
=============================  =======  =========  ==================
open channels, first           1779c96  8          ``90146cdb08e748c4``
open channels, second          1779c96  8          ``90146cdb08e748c4``
closing run                    a4f104d  8          ``abd4e0961ed7966d``
repeat of the closing run      a4f104d  8          ``abd4e0961ed7966d``
placement only, first          a4f104d  4          ``abd4e0961ed7966d``
placement only, second         a4f104d  4          ``abd4e0961ed7966d``
free port nets                 1217605  8          ``11673656f4ea32f1``
repeat with the closing flow   c5d1a78  8          ``11673656f4ea32f1``
=============================  =======  =========  ==================

The floorplan, pin and grid DEFs matched as well (``b74b3180``, ``5e348988``
and ``ea351408``), and the repeat of the closing run, taken on through the
clock tree and routing, gave the same ``5_cts.def`` (``b7793243``) and
``6_route.def`` (``2f609414``). Synthesis run again into another folder gave a
netlist with the same sum as ``build/synth/fse_top.v``. The flow is therefore
repeatable here at 4 and at 8 threads, and placement even gives the same
result at both. The read-register fences and the port and slew changes that
came later kept placement repeatable (the last two rows, whose placement stage
is the same).

The two earlier runs left in the build folder, one routed and one stopped in
global routing, did not have the same inputs. Their floorplan DEFs already
differed before placement, because the netlist had changed between them
(671,111 against 681,116 um2 of cells after the scan swap) and the routed one
had a wider central channel (300 against 202 um). What else differed between
them cannot be told from what they left.

Not checked
-----------

The GDS and the picture were not compared, since their writers may stamp
them with the time.
