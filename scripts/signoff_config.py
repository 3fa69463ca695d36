"""Reads a sign-off configuration with the files that it includes.

A configuration names its included files by paths from the project's root.
The result holds every file's entries as sign-off adds them up: tables are
merged key by key, arrays of tables are joined, and a key that two files
both set is an error, since no included file may override another."""

import os
import tomllib


class ConfigError(ValueError):
    pass


def _merge(into, extra, path, where=""):
    for key, value in extra.items():
        name = f"{where}{key}"
        if key not in into:
            into[key] = value
        elif isinstance(into[key], dict) and isinstance(value, dict):
            _merge(into[key], value, path, f"{name}.")
        elif isinstance(into[key], list) and isinstance(value, list):
            into[key] = into[key] + value
        else:
            raise ConfigError(f"{path}: '{name}' is set in more than one included file")


def load(path, root=None, _seen=None):
    """The configuration at path, with its includes, as one table. Includes
    count from root, by default the working folder, the project's root."""
    if root is None:
        root = os.getcwd()
    seen = set() if _seen is None else _seen
    real = os.path.realpath(path)
    if real in seen:
        raise ConfigError(f"{path} includes itself")
    seen.add(real)
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except OSError as error:
        raise ConfigError(f"{path}: {error.strerror}") from error
    except tomllib.TOMLDecodeError as error:
        raise ConfigError(f"{path}: {error}") from error
    includes = table.pop("include", [])
    if isinstance(includes, str):
        includes = [includes]
    if not isinstance(includes, list) or not all(isinstance(name, str) for name in includes):
        raise ConfigError(f"{path}: include is not a list of paths")
    for name in includes:
        _merge(table, load(os.path.join(root, name), root, seen), path)
    return table
