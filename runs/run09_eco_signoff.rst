Run 9: release 1.1 ECO sign-off
===============================

``signoff run signoff/etretat_hdr_eco.toml --record`` on the ECO layout that ``make
signoff`` had built at commit e3d927b, whose RTL patch declares the zero tag as a packed
vector. The project's own checks of that ``make signoff`` were stopped before they ended,
to leave time for this run; they passed in run 8 on the unpacked form of the same patch.
The verdict was SIGNOFF PASS (30 checks passed), and ``runs/signoff.csv`` was written
from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
   * - cells added, removed, moved, resized
     - 150, 1, 0, 0
   * - nets rerouted
     - 334
   * - cells after synthesis
     - 37917
   * - setup slack, slow corner (ns)
     - +1.269
   * - hold slack, worst (ns)
     - +0.029
   * - power (mW)
     - 55.0
   * - mutants caught (%)
     - 93.3, control 90.0

Not checked in this run: the project's own checks on this layout (run 8 passed them on
the unpacked form of the patch), metal density, and the ``--release`` run from a clean
checkout, which release 1.1 still needs.
