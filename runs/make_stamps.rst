Rebuilds by content
===================

Each flow stage depends on a stamp in ``build/ldpcd/stamps`` that holds the
hashes of the stage's scripts and settings. The stamp is rewritten only when
that content changes, so a file's date alone rebuilds nothing. We showed the
behaviour once on a real build through placement (``make place
NUM_CORES=4``, 2 min 17 s from empty); later stages were checked with
``make -n``, since they take an hour.

Touching every source rebuilt nothing:

.. code-block:: text

   $ touch flow/*.tcl scripts/* rtl/*.sv constraints/ldpcd.sdc flow/config.mk
   $ make -q place NUM_CORES=4; echo $?
   0

Editing a flow script redoes that stage and the ones after it:

.. code-block:: text

   $ echo "# comment" >> flow/cts.tcl
   $ make -q place NUM_CORES=4; echo $?
   0
   $ make -n finish NUM_CORES=4 | grep "^echo"
   echo "flow: flow/cts.tcl"
   echo "flow: clock report 4_cts"
   echo "flow: flow/route.tcl"
   echo "flow: flow/route.tcl, detail and repair"
   echo "flow: flow/eco.tcl, two rounds"
   echo "flow: flow/finish.tcl"

   $ echo "# comment" >> flow/detail_place.tcl      (cts.tcl restored)
   $ make place NUM_CORES=4
   flow: flow/detail_place.tcl
   flow: layout image

A build folder restored with its dates beside a fresh checkout (``git
archive`` unpacked with new dates) rebuilt nothing, where the date rules had
redone every stage from synthesis. After an edit of ``flow/pdn.tcl`` in that
checkout, the power grid and both placement stages were redone.

Limits of the scheme, also in the README: ``make -n`` and ``make -q`` write
stamps too, so an edit that is undone after a dry run still redoes its stage.
Tool versions, the kit and the Makefile's own recipes are not hashed, and a
build folder must be restored with its dates kept.
