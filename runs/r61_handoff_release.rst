Hand-off views of release 1.0 (r61)
===================================

Run r61 ran ``make handoff HANDOFF_REV=a`` and ``make handoff
HANDOFF_REV=b`` side by side (``HANDOFF_THREADS=2`` each) on the clean clone
of commit 5b10951 after run r56, so that the views come from the release's
final databases: the slice of run r38 as rebuilt in run r50, run r50's top,
and the Rev B rounds of run r56. Each revision took about 12 minutes.

Both revisions wrote all 22 views (GDS, LEF and netlist of each level, a
Liberty view and a SPEF a corner of each level, the functional and shift SDC
of each level) with their manifest, and every load check passed::

   handoff check layout slow: pass
   handoff check model slow: pass
   handoff check model typical: pass
   handoff check model fast: pass
   handoff check slice slow: pass
   handoff check slice typical: pass
   handoff check slice fast: pass
   handoff check top slow: pass
   handoff check top typical: pass
   handoff check top fast: pass

These are the views of the release's flow, so the slice's Liberty views
carry the model writer's constraints, without the slice's derates (run r58).
The flow after the release writes them with the derates; its views have not
been through the hand-off yet. None of the views is committed.
