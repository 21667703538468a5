import os
import sys
from pathlib import Path

# QFMODEL_DIR points the tests at another copy of the model (planted faults)
default = Path(__file__).resolve().parents[2] / "model"
sys.path.insert(0, os.environ.get("QFMODEL_DIR", str(default)))
