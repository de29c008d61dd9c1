r19: the Variant type decoded when it is loaded
================================================

``make place`` ran on the RTL of commit f4b0cbb with the flow of r17.
The aligner keeps the Variant type's element size (``vt_shift``) and first phase (``vt_kind``) in registers beside ``live.vt``, loaded with it from the type byte or the restored state, instead of decoding ``vt0`` in the walk, where it headed the worst paths of r18.
The bench passes unchanged.

::

  worst slack max -2.12      (before setup repair)
  worst slack max -1.31      (after the first round)
  worst slack max -1.26      (after the second round)
  tns max -470.89

No path from ``vt0`` is among the 300 worst any more, but WNS moved from -1.09 to -1.26 ns and TNS from -293 to -471 ns.
The worst now run from the framer's word ``fr_word_n`` through each lane's length flags (the sign, the upper bytes' zero test and the low bits) into the walk, 20 logic levels on the worst path.
The change was kept, since it takes logic off the loop, and judged together with the next one (r20), because placements of nearly the same RTL here differ by a few tenths of a nanosecond.
