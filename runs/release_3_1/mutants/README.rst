Mutant draws of release 3.1
===========================

Each file is the ``mutants/mutants.csv`` that the sign-off command wrote in
a run of ``--only lock,design,bench,coverage,mutants`` on release 3.1's RTL
(commit d8e7908), copied unchanged. Draw 0 is the default draw, which every
whole sign-off run repeats, and draws 1 to 3 ran with ``--seed`` 1 to 3.
Every run passed. The release record, section 2, reads them for the SRAM
gates and lists the survivors.
