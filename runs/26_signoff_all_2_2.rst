Run 26: every release from 1.0 to 2.2, make signoff-all from a clean clone
===========================================================================

A clean clone of 34a6c3f (release 2.2 with its records and documents),
beside the locked limits and with ``build/`` linked to an empty folder, ran
``make -j 4 signoff-all SIGNOFF_ARGS=--release THREADS=8``. It built and
signed off every release in turn under the release bars in 116.0 minutes::

    SIGNOFF PASS tiadc_corrector: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tiadc_corrector_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tiadc_corrector_eco12: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tiadc_corrector_20: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tiadc_corrector_21: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tiadc_corrector_22: 31 passed; not applicable: antenna, levels, faults

and compared every final DEF with ``runs/final_defs.sha256``::

    final DEF of 1.0 equals the release run's (d931ba45)
    final DEF of 1.1 equals the release run's (e364748b)
    final DEF of 1.2 equals the release run's (ed9275d8)
    final DEF of 2.0 equals the release run's (53bfcc38)
    final DEF of 2.1 equals the release run's (68690f63)
    final DEF of 2.2 equals the release run's (df8346c0)

Each ``record`` check held the release's figures within 2% of
``runs/signoff.csv``, so the figures of every release stand as recorded.
