# ----------------------------------------------------------------------------
# mutate_outcomes.py  pytest plugin recording where checks failed
# ----------------------------------------------------------------------------
import json
import os

LIBRARY = ("/site-packages/", "/dist-packages/", "/_pytest/", "/pluggy/")


def pytest_exception_interact(node, call, report):
    path = os.environ.get("MUTATE_OUTCOMES")
    if not path or call.excinfo is None:
        return

    # Library frames are dropped, so that only the test and its helpers
    # name the step that raised.
    functions = [entry.name for entry in call.excinfo.traceback
                 if not any(part in str(entry.path) for part in LIBRARY)]
    record = {"test": report.nodeid, "when": report.when, "type": call.excinfo.typename,
              "functions": functions, "message": str(call.excinfo.value)[-8000:]}
    with open(path, "a") as handle:
        handle.write(json.dumps(record) + "\n")
