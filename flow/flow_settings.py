# ============================================================================
# flow_settings.py  Reads the layout settings for Python steps
# ============================================================================
import re
from pathlib import Path

SETTING = re.compile(r"^set\s+(\w+)\s+(\{.*?\}|\S+)\s*$", re.S)


def read_settings(path):
    text = Path(path).read_text()
    settings = {}
    for block in re.finditer(r"^set\s+(\w+)\s+(\{(?:[^{}]|\{[^{}]*\})*\}|\S+)", text, re.M):
        name, value = block.group(1), block.group(2)
        if value.startswith("{"):
            value = value[1:-1].strip()
        settings[name] = value
    return settings


def number(settings, name):
    return float(settings[name])
