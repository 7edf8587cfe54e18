# Test setup for the reference model

import pathlib
import sys

MODEL = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(MODEL))
