RTL freeze
==========

The RTL is frozen at commit 8e141ea, the last commit that changed ``rtl/``. The layouts of both levels, their
sign-off runs and the figures in the README are built from that RTL.

The runs after the freeze called for no RTL change. Scan insertion, the clock trees and routing changed only
the flow, the constraints and the bench's random source. Coverage stands at 100% of lines and branches at the
top and at 98.9% of lines and 99.1% of branches in the partition, and runs in CI for both levels. The one
branch that the partition's own runs miss, the score clamp in ``rtl/wau_slice_score.sv``, is reached at the
top by ``+test=scale``.

From here an RTL change needs a reason from a report, a review or a failing test, stated in its commit.

The RTL has not changed since the freeze (``git diff 8e141ea -- rtl`` is empty at commit f46322c). The bench has:
commit 061536b added clamped-score windows to ``+test=normalizer`` and the new ``+test=queue``, and gave the
partition's bench all of the top's runs, which brought the partition to 100% of lines and branches
(run record "Mutants of the top-level bench").
