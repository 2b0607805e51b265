=============
r7-held-check
=============

Trials of the held route's new check (``flow/held_route.py`` at commit
4a9244b, with a first release policy before it and the two changes of the
commit after it: shorts release every net in them, and ten attempts), run
by hand on the databases of run ``r6-release``. No stage of the flow was
rebuilt and no ``signoff run`` was made: the figures below are the
router's own ``drt::check_drc`` markers, which on the first attempts equal
the routing markers of r6-release's sign-off run. Work folders were under
``/var/cache`` and are not kept.

Why
===

On r6-release the held route reported 0 violations, while sign-off's
routing check found 139 corner-spacing markers on the base and the
clip-drop revision's LVS two shorts. On a window of 11 by 11 um around
(140.5, 138.5) um, ``drt::check_drc`` found 16 markers in the base's
routed database (``8_eco.odb``) and none in the held route's scratch
database. Both databases hold the same shapes there (read back shape by
shape for ``_000812_`` and ``net1885``); turning ``net1885`` alone into
special wires in the routed database made its marker vanish, and so did
clearing the special flag of the held nets in the scratch database with
their wires kept as special wires, or adding the held vias' metal as
rectangles. The router therefore does not judge corner spacing against
special wiring, whatever their shapes.

Base route ECO (``8_eco.odb`` of r6-release)
============================================

* Check of attempt 1, 694 nets, 6 strips: 1,252 markers, of which 151
  involve the stage's nets (corner spacing 62 on M2 and 77 on M3,
  end-of-line keep-out 9, end-of-line spacing 1 and metal spacing 2 on
  M2); the other 1,101 lie between nets and cells that the stage did not
  touch. 373 s.
* First release policy (both nets of each marker released, no keep-outs):
  219 nets rerouted in 914 s at 8 threads (211 s of it pin access over the
  whole block), and the check then found 122 markers of the stage. The
  blind spot only moved to the released neighbours' neighbours, so that
  policy was dropped.
* Policy of commit 4a9244b (the stage's 89 nets released, 139 keep-outs):
  the second attempt's scratch route was killed by the kernel at 41 GB,
  while the clip-drop trial's check (25 GB) ran beside it. Not run again.

Clip-drop ECO (``8_eco_placed.odb`` of the clip-drop build of r6-release)
=========================================================================

Attempts 1 to 4 ran with commit 4a9244b at 4 threads, then the check of
attempt 4 ran again with shorts releasing every net in them (8 threads),
and the check of attempt 6 ran again with the limit raised from six
attempts to ten. The scratch database was cut to the released nets' area
(49 % of the block for attempts 1 to 4, 3 to 4 % after).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Router's violations
     - Check's markers of the stage
     - Route, check
   * - 1
     - 21
     - 0
     - 19: corner spacing 15 on M3, shorts 4 on M2 (held net3932,
       net3933 and net702 against the new cells)
     - 381 s, 364 s
   * - 2
     - 13 (16 keep-outs)
     - 0
     - 6: corner spacing 2 on M2 and 3 on M3, short 1 on M2
     - 307 s, 385 s
   * - 3
     - 7 (21 keep-outs)
     - 1 (one held net released by the router's own report)
     - not checked
     - 302 s
   * - 4
     - 8
     - 0
     - 3: corner spacing 2 on M2, and the short of held ``_018199_``
       against ``net702`` that attempts 1 and 2 had shown
     - 237 s, 493 s (first), 257 s (again)
   * - 5
     - 3 (``_018199_`` released)
     - 3 (held ``_020172_`` released)
     - not checked
     - 125 s
   * - 6
     - 4
     - 0
     - 3 corner spacing on M3 (the six-attempt limit failed the trial
       here, which led to ten)
     - 85 s, 27 s
   * - 7
     - 4
     - 0
     - 1 corner spacing on M2
     - 116 s, 33 s
   * - 8
     - 2
     - 0
     - 0 (33 markers in the window lie between nets and cells that the
       stage did not touch)
     - 90 s, about 40 s

Memory: a check strip of up to 10,000 um2 took about 25 GB on the
clip-drop database (read from the ``free`` log of the trial), the parent
process under 4 GB.

What this does not show
=======================

* Each check after the first covers only the area of the nets just
  routed. A final check over the area of every net of the stage has not
  been run, so the clean eighth check does not by itself show that no
  earlier marker is left (each earlier marker's own net was released and
  routed again, and its area checked then).
* The clip-drop trial's database was not finished, streamed or signed off.

* The base's second and later attempts have not run to the end, so the
  base's corner-spacing markers are not yet shown to converge.
* No GDS, LVS or DRC deck run was made on these databases; whether the
  deck's M2.S.6 and M3.S.6 markers follow the router's is not measured.
* The markers that lie between nets and cells not touched by the stage
  (1,101 on the base) are not judged here; sign-off's routing check on
  r6-release reported only the stage's 139.
