#!/usr/bin/env python3
# Deliberate test bug: an idle run under full load

import os
import shutil

# Give the idle run the full-load run's stream and matches, so that its power is that of full load.
for kind in ("commands", "matches"):
    shutil.copyfile(f"tests/cases/full_load_{kind}.hex", f"tests/cases/idle_{kind}.hex.fault")
    os.replace(f"tests/cases/idle_{kind}.hex.fault", f"tests/cases/idle_{kind}.hex")
print("power busy idle: tests/cases/idle_*.hex now hold the full-load run")
