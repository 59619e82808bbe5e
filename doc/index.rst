.. ------------------------------------------------------------------
.. index.rst   Contents of the documents
.. ------------------------------------------------------------------

######################
Flounder-L1D documents
######################

Flounder-L1D is the level-one data cache of a processor core, store-in, with an undo log for checkpoint
and retry, built for ASAP7 at 900 MHz. Its documents are listed below.

==================  ==============================================================================
Document            Contents
==================  ==============================================================================
specification.rst   design, memories, pipelines, recovery, clocks, physical plan, budgets, targets
interface.rst       ports, control registers and ordering rules, as seen at the ports
model_checking.rst  protocol models of the L2 messages and the store pipeline, and their results
design_review.rst   findings of the design review, their fixes and the cases that cover them
integration.rst     hand-off views and the duties of the chip, the L2 and the core
==================  ==============================================================================
