Run r29: the post-route repair stage with a raised hold target
==============================================================

On the routed database of run r28 the post-route repair stage found nothing
below its targets and changed nothing. To see its repair path work, the same
stage ran outside the build on a copy of that database with the hold target
raised from 1 ps to 6 ps (a copy of the settings, the scripts unchanged):

::

   post_route: fast hold before repair, worst slack by mode: func 2.4 shift 2.4 ps, SRAM inputs 24.9 ps, target 6 ps, SRAM inputs 21 ps
   post_route: fast added cells by name: hold 48, 9 resized
   post_route: fast 114 nets without detailed wires after the repair
   post_route: fast incremental routing 2 s
   post_route: fast saved hold.odb
   post_route: fast hold after repair, worst slack by mode: func 6.1 shift 6.1 ps, SRAM inputs 24.9 ps, target 6 ps, SRAM inputs 21 ps
   post_route: slow setup after repair, worst slack by mode: func 28.0 shift 7087.2 ps, target 0 ps

The 48 new hold buffers were legalized with every other cell held, the
detailed router reported 0 violations on the 114 changed nets, and the check
after a new extraction met the raised target with setup at SS unchanged.
The finish stage was not run on this copy. The fill, routing, antenna and
fanout checks of the finish stage ran on the database of run r28, where the
stage had changed nothing.
