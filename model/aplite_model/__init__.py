# ------------------------------------------------------------------------------
# __init__.py : reference model of the Aplite-DSP cluster
# ------------------------------------------------------------------------------

from .cluster import Cluster, PointerSet, pointer_word
from .encoding import Bundle, ClusterOp, SlotOp
from .legality import HazardChecker, Issue, check_program
