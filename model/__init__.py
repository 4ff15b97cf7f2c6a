from .correlator_model import Correlator
