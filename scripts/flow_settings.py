# -----------------------------------------------------------------------------
# flow_settings.py
# Reader for flow/settings.tcl
# -----------------------------------------------------------------------------

import os
import re


class SettingsError(Exception):
    pass


def split_list(text):
    """Split a Tcl list into words, keeping braced groups whole."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            start = index
            while index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if depth:
                raise SettingsError(f"unbalanced braces in {text!r}")
            words.append(text[start + 1:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def substitute(word):
    def environment(match):
        name = match.group(1)
        if name not in os.environ:
            raise SettingsError(f"environment variable {name} is not set")
        return os.environ[name]
    word = re.sub(r"\$::env\((\w+)\)", environment, word)
    if "$" in word or "[" in word:
        raise SettingsError(f"unsupported substitution in {word!r}")
    return word


def read(path="flow/settings.tcl"):
    """Return the variables of a settings file as strings (lists stay Tcl lists)."""
    with open(path) as handle:
        text = handle.read()
    values = {}
    statement = ""
    for line in text.splitlines():
        if not statement and (not line.strip() or line.lstrip().startswith("#")):
            continue
        statement += line + "\n"
        if statement.count("{") != statement.count("}"):
            continue
        words = split_list(statement)
        statement = ""
        if len(words) != 3 or words[0] != "set":
            raise SettingsError(f"{path}: cannot read {' '.join(words)!r}")
        values[words[1]] = substitute(words[2])
    if statement:
        raise SettingsError(f"{path}: unterminated statement at end of file")
    return values


def number(values, name):
    return float(values[name])


def words(values, name):
    return split_list(values[name])


def table(values, name):
    """A list of key and value pairs, such as {width 0.12 pitch 5.4}."""
    items = split_list(values[name])
    if len(items) % 2:
        raise SettingsError(f"{name} is not a list of pairs")
    return {items[i]: float(items[i + 1]) for i in range(0, len(items), 2)}


def section(path, title):
    """The lines under one ruled title, up to the next."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    rule = re.compile(r"^# -{20,}$")
    found = None
    body = []
    index = 0
    while index < len(lines):
        if rule.match(lines[index]) and index + 2 < len(lines) and rule.match(lines[index + 2]) \
                and re.match(r"^# \w", lines[index + 1]):
            name = lines[index + 1].lstrip("# ").strip().lower().replace(" ", "_")
            if found:
                break
            found = name == title
            index += 3
            continue
        if found:
            body.append(lines[index])
        index += 1
    if not found:
        raise SettingsError(f"{path} has no section {title}")
    return "\n".join(body).strip() + "\n"


def snapshot(path, title, output):
    """Write a section to a file, touching it only when the text changed."""
    write_if_changed(section(path, title), output)


def write_if_changed(text, output):
    if os.path.exists(output):
        with open(output) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(output), exist_ok=True)
    with open(output, "w") as handle:
        handle.write(text)


def sources(design_json, output):
    """Write the design part of design.json and a digest of each source.

    The bench entry is left out, so that a new test does not restart
    synthesis, and sources count by content rather than by date.
    """
    import hashlib
    import json
    with open(design_json) as handle:
        design = json.load(handle)
    design.pop("bench", None)
    lines = [json.dumps(design, sort_keys=True)]
    for path in design.get("files", []) + design.get("inc", []):
        with open(path, "rb") as handle:
            lines.append(f"{hashlib.sha256(handle.read()).hexdigest()}  {path}")
    write_if_changed("\n".join(lines) + "\n", output)


if __name__ == "__main__":
    import sys
    try:
        if len(sys.argv) == 4 and sys.argv[1] == "section":
            snapshot("flow/settings.tcl", sys.argv[2], sys.argv[3])
        elif len(sys.argv) == 4 and sys.argv[1] == "sources":
            sources(sys.argv[2], sys.argv[3])
        else:
            sys.exit("usage: flow_settings.py section TITLE OUTPUT | sources DESIGN_JSON OUTPUT")
    except (OSError, ValueError, SettingsError) as error:
        sys.exit(f"flow_settings.py: {error}")
