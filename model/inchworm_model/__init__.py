from .chip import Chip
