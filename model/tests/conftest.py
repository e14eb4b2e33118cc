# ---------------------------------------------------------------------------
# conftest.py : model package path for the model tests
# ---------------------------------------------------------------------------
import os
import sys

MODEL_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if MODEL_DIR not in sys.path:
    sys.path.insert(0, MODEL_DIR)
