# ----------------------------------------------------------------------------
# __init__.py
# Cycle-exact reference model of the combiner
# ----------------------------------------------------------------------------

from .combiner import Combiner, Inputs, Outputs

__all__ = ["Combiner", "Inputs", "Outputs"]
