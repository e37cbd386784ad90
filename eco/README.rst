Protection-reserve ECO
======================

The protection-reserve revision holds the middles above a threshold for flagged protection adds. It is
specified in the "Protection-reserve revision" sections of ``doc/interface.rst`` and
``doc/specification.rst``. The frozen design's RTL stays as it is, and the revision is the patch in this
folder applied to a copy of it.

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``protection_reserve.patch``
     - Unified diff against the base ``rtl/`` and ``design.json``. It is the source of the revision
   * - ``apply.sh``
     - Copies ``rtl/``, ``model/``, ``tb/``, ``tests/`` and ``design.json`` to a folder (default
       ``build/eco/src``) and applies the patch there. It also writes ``design_eco.json`` there, the copy's
       design file with its RTL and bench named from the checkout's root, which
       ``signoff/barreleye_rc_eco.toml`` reads. The checkout is left as it is
   * - ``make_patch.sh``
     - Writes the patch again from an edited copy
   * - ``run_bench.sh``
     - Checks the committed cases against the generator, applies the patch to a fresh copy, builds the
       bench with Verilator and runs every run of the copy's ``design.json``
   * - ``run_mutants.sh``
     - Runs ``eco_reserve`` against 19 mutants of the changed lines

The reference model and the case generator carry the reserve behind a switch in the base checkout
(``Model(reserve=True)``, ``gen_cases.py --eco``), because without it they write every base case as
before. The ECO run's cases are ``tests/cases/eco_reserve_*.hex``.

Applying and changing the patch
-------------------------------

Run ``eco/apply.sh`` to get a patched copy in ``build/eco/src``, or ``eco/apply.sh DIR`` for another folder.
The script applies the hunks with a fuzz of 3, so small edits to the base around a hunk do not stop it, and
it fails on any rejected hunk. The patch has three lines of context and touches only the lines that the
revision needs, so that it keeps applying while the base RTL changes elsewhere.

To change the revision, or to follow a base change that a hunk no longer fits, you lay a copy, edit it and
write the patch again:

.. code-block:: sh

   eco/apply.sh               # copy and patch into build/eco/src; fix any rejected hunk by hand there
   $EDITOR build/eco/src/rtl/rc_eligibility.sv
   eco/make_patch.sh          # diff build/eco/src against the checkout into eco/protection_reserve.patch
   eco/run_bench.sh

The copy in ``build/`` is only a workspace. Nothing reads it after ``make_patch.sh``, and the patch is
what you commit. Applying the patch and writing it again without an edit gives the same file byte for
byte.

After a change to the model or to ``gen_cases.py``, run ``python3 model/gen_cases.py --eco`` to rewrite
the ECO cases, and ``python3 model/gen_cases.py`` for the base cases. Each leaves the other set in place.

Bench
-----

The revision's bench runs the eleven base runs other than ``apb`` with their base cases, and
``eco_reserve`` in place of ``apb``. The base ``apb`` run reads 0x040 twice and expects the base
revision's zero, so it fails on the revision with exactly those two reads, as it should. The other
eleven base runs see the threshold at 127, where every middle is eligible, and their cases are those that
the revision's model gives, which ``run_bench.sh`` checks on every call
(``gen_cases.py --reserve --out DIR`` changes no base case but ``apb_commands.hex``, and there only the
reads of 0x040). The run list stays at twelve, the most that the sign-off bench takes.

``eco/run_bench.sh`` on the patch of this folder gave 14 of 14 checks passed: the committed cases equal
to the generator's, the base cases unchanged by the reserve at 127, and the twelve runs. It takes 30 to
40 seconds with Verilator 5.046. It must find that Verilator first on the path. Verilator 5.032 from the
distribution builds the bench but fails every run, base design included.

The patch was written again when the base registered its clock-gate enables. The base's command
register now loads in every cycle in which the bridge's request is seen, where it used to load only when
an access was accepted. The first patch held a write made during a request by refusing the next access,
and on the new base the refused access's request still loaded its data over the held write's data. That
patch applied to the new base with fuzz, but its ``eco_reserve`` run failed at the read-back that follows
a write during an add::

    ERROR [214713100] cycle 29681: APB read 040: got 00000000, expected 00000037 mask ffffffff

The held write now keeps its acknowledge high until it is taken, so the bridge raises no new request
while it waits. The patch was then laid and written again with ``make_patch.sh``, and it applies to the
base with no offset and no fuzz.

Each check was seen to fail once:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Outcome
   * - The patch with the comparison inverted (``middle > threshold``)
     - ``run_bench.sh`` exits 1 with all 12 runs failed
   * - A patch whose removed line no longer matches the base
     - ``apply.sh`` reports the rejected hunk and ``run_bench.sh`` exits 1 before building
   * - One digit changed in ``tests/cases/eco_reserve_results.hex``
     - The case check and the ``eco_reserve`` run fail, exit 1
   * - The base ``apb`` run on the revision
     - Two errors, at the reads of 0x040, ``BENCH FAIL``
   * - ``run_mutants.sh format``, which runs a base run that sets no threshold
     - 4 of 19 mutants killed, exit 1
   * - ``PDK_ROOT`` unset
     - Both scripts exit 1 before building

Mutants
-------

``eco/run_mutants.sh`` first runs ``eco_reserve`` on the unchanged copy, which must pass, then builds
and runs it once for each mutant. It exits 1 unless every mutant is killed. It takes about 8 to 9 minutes.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Killed by
   * - ``compare_below``
     - ``middle < threshold``
     - Unflagged add at threshold 0
   * - ``compare_above``
     - ``middle > threshold``
     - First add of the ``apb`` sections
   * - ``compare_plus_one``
     - ``middle <= threshold + 1``
     - First adds of the ``apb`` sections, since 127 + 1 wraps to 0
   * - ``flag_inverted``
     - ``!protection``
     - Refused unflagged add, threshold 0
   * - ``flag_ignored``
     - No flag term
     - Flagged add above threshold 0
   * - ``threshold_ignored``
     - Eligibility as in the base
     - Refused unflagged add, threshold 0
   * - ``middle_by_lane``
     - Middle ``16 l + s``
     - Adds around threshold 7
   * - ``flag_bit_60``
     - Flag from header bit 60
     - Unflagged add with bits [60:57] set, threshold 0
   * - ``flag_other_slot``
     - Flag from the other intake slot
     - Refused unflagged add, threshold 0
   * - ``reset_zero``, ``reset_126``
     - Reset value 0 or 126
     - Read of 0x040 after reset
   * - ``write_any_address``
     - Every register write loads the threshold
     - Adds after other register writes
   * - ``address_044``
     - Register at 0x044
     - Read of 0x040 ends with ``apb_pslverr``
   * - ``read_zero``
     - Reads return zero
     - Read of 0x040 after reset
   * - ``write_data_shifted``
     - Data bits [7:1]
     - Read back after a write
   * - ``load_in_request``
     - Write taken while a request runs
     - Running add with the write in it
   * - ``load_when_busy``
     - Write taken only while a request runs
     - Read back of a write made while idle
   * - ``access_not_held``
     - A held write's acknowledge falls with the request, so the next access comes in
     - Read back during the running add
   * - ``pending_kept``
     - Hold flop never clears
     - APB access that never ends

The last run killed 19 of 19. No mutant survived.

Not done here
-------------

- The physical ECO: the script on the routed database, the count of cells added and moved, the new flops
  on existing clock leaves and scan chains.
- The equivalence proof of the ECO netlist against the patched RTL. The sign-off configuration
  ``signoff/barreleye_rc_eco.toml`` exists, but only its checks on the sources can run until the ECO
  writes ``build/barreleye_rc_eco``.
- A ``make`` target that applies the patch. ``make`` and the flow are unchanged.
- Synthesis of the whole revision. The size above comes from the changed modules alone.
- A map in which an unflagged multicast add meets the worst case of the nonblocking bound.
