Run lp-4
========

Lp-4 is the ``nannygai-lp`` half of run full-17, the clean
``make -k -j2 signoff SIGNOFF_ARGS=--record`` from an empty ``build/`` in
a fresh clone (``runs/full-17.rst`` gives the commits). It is release
1.5's flow on the current sources: detailed placement without its mirror
optimization, the sized hold buffer of the slew stage, and the setup stage
before the guarded threshold recovery.

Placement and tree
------------------

The place stage wrote the same DEF as the base level's, byte for byte, and
the tree stage built release 1.5's BUFx6f tree on it.

Global routing
--------------

The stage stopped in the setup repair that follows the first global route,
with the changed nets routed incrementally::

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -63.526 |   -30483.4 |   -14322.6 |    849 | u_align.read_odd_right\[2\]_reg/D
       1688* |       9 |     787 |       16 |      0 |    27 |    +0.0% |   -6.227 |   -22001.7 |      -30.1 |    849 | wt0_data\[44\]_reg/D
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (82, 9) usage=65535 limit=3300
   Error: grt.tcl, 43 GRT-0228

A usage of 65535 is a 16-bit count taken below zero, in the global
router's own bookkeeping of the routes that timing repair changes and
takes back. The same stage run again from the tree stage's database, at
the same thread count, stopped at the same iteration with the same message
and a log equal line for line apart from its run times. The tool's issue
threads describe this class of fault: route guides not restored when the
resizer takes a change back in incremental global routing.

One trial, outside the flow, repaired setup and hold on placement
parasitics before a full global route instead, with no incremental
routing. It ran through, but left setup at -61.4 ps WNS and -13,911 ps
TNS on the global route's parasitics, against the -6.2 ps that the
incremental repair had reached when it stopped, so it is no remedy.

Open
----

With ``make -k`` the base level ran on to its sign-off. ``nannygai-lp``
has no sign-off from the current flow, and ``views/lp/`` still holds run
lp-2's views. The stage's timing repair must get through global routing
on this placement before the level can be built; run lp-3b, from an
earlier placement with the mirror optimization, reached sign-off and
failed on one clock pin's slew and on ``rebuilt``.
