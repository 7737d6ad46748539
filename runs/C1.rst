C1: the test command in fresh clones
====================================

The test command (``.ci/run``, which runs ``make ci``) was run four times on 2026-12-26, each in
a fresh clone of the repository with an empty ``HOME``.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Commit
     - Result
     - What happened
   * - ``56d283d``
     - failed
     - Stopped in ``ci-checks``, in release 1.2's own-check self-test (``checks.mk``). Release
       1.2's configuration exports ``CHECK_MISSES=tests/misses_1v2``, which lists the six
       register-request reset runs as misses, so the self-test's bad input
       (``tests/cases/reset_port_unclear.sed``) printed ``MISS  reset request_together`` where the
       self-test needs ``FAIL``. Commit ``bfc3622`` runs that case with ``CHECK_MISSES`` unset.
   * - ``bfc3622``
     - passed, 139 min 20 s
     - Every target of ``make ci``. The final DEFs were byte for byte the signed-off ones:
       release 1.5.1 ``8d84af09``, the grade ``8d6303ad``, release 1.2 ``cbcf6c41``.
   * - ``8ebfecb``
     - passed, 144 min 2 s
     - As for ``bfc3622``, with ``write_window_tb`` added to ``make unit``; ``held_start_tb`` and
       ``write_window_tb`` passed at both lane counts, no self-test failed, and the three final
       DEFs had the same hashes.
   * - ``0469a4c``
     - passed, 121 min 36 s
     - As for ``8ebfecb``, after the specification's scan and reset sentences, a comment of the
       scan insertion script and this record changed; the three final DEFs had the same hashes.
