import sys

from qfmodel.cli import main

sys.exit(main())
