r19: rebuild of release 1.2 against the limits of its own time
==============================================================

Release 1.3 changes the main testbench, which is locked once 1.3 lands, so an older release can no longer be compared with the lock of the day.
A rebuild of 1.0, 1.1 or 1.2 is therefore run from its release commit in a clone outside the project folder, where the sign-off's lock check does not apply, and each release is judged against the limits file and testbench that its own commit holds.
This run shows that rebuild for release 1.2.

Release 1.2 was rebuilt from commit b0b3a71 (the 1.2 release, RTL as in ad99f8a) in a fresh clone under ``/var/cache``, with ``build/`` an empty link, by ``make signoff``.
It took 3,456 s with the flow's thread counts.
The sign-off command marked ``lock`` as not applicable in both runs, and its limits came from ``signoff/cep_top.limits.toml`` of that commit.

.. code-block:: text

   sign-off command, release 1.1: exit 0, SIGNOFF PASS cep_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   sign-off command, release 1.2: exit 0, SIGNOFF PASS cep_top_1_2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Every own check of both layouts passed, 14 on 1.1 and 16 on 1.2, the metal stage's report included.
The routed 1.1 DEF is byte for byte that of the release run r18, and the sign-off figures equal r18's:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Setup at SS, ``func``
     - +77.7 ps
     - +77.7 ps
   * - Hold at FF, ``func``
     - +4.4 ps
     - +3.9 ps
   * - Static drop
     - 0.92%
     - 0.92%

The release faults were not run, since a plain ``make signoff`` leaves them out; r18 ran them with ``--release``.
Release 1.0 and 1.1 alone were not rebuilt in this way; their commands stand in the README.
