Run 29: release run of release 1.2, from a clean checkout of commit a880232
==========================================================================

Run 29 is the release run of release 1.2 at commit ``a880232``, which
builds the patched sources and their synthesis in ``make signoff``, the
fault that failed release run 27 (``runs/release_run27.rst``). It is a clean
checkout in ``/work`` with its build folder an empty folder outside the
checkout, running ``make place``, ``make global-route``, ``make
detail-route``, the 1.1 ECO (``build/backend/6_3_eco.odb``, named by its file,
since ``make eco`` also names the change's own target), ``make final``,
``make gds``, ``make views``, the change (``make eco-final eco-gds
eco-views``) and ``make signoff RELEASE=1``, one after the other and nothing
else in that checkout, at the flow's thread counts (six for placement,
eight for the back end and the change's route).

The run began at 17:33:26, in the fourth hour of a session, after run 27's
sign-off had failed, so it spans two sessions on the same checkout and
build folder: detailed routing and, if time allows, the 1.1 ECO's func
round in the first, and the rest in the second. Its placement and global
routing ran beside run 28 (``make signoff RELEASE=1`` of ``a880232`` on run
27's build folder, ``runs/signoff_run28.rst``); its detailed routing was
held until run 28 had ended. The stages read the same files as run 27's,
whose databases equal run 25's, so each database is compared with those.

Part 1, 2026-12-27
------------------

(completed when part 1 ends)
