import pathlib
import sys

# PYTHONPATH wins, so a scratch copy of the model can be put under test
sys.path.append(str(pathlib.Path(__file__).resolve().parents[2] / "model"))


# a skipped test or an empty run is never a pass
def pytest_sessionfinish(session, exitstatus):
    reporter = session.config.pluginmanager.get_plugin("terminalreporter")
    skipped = len(reporter.stats.get("skipped", [])) if reporter else 0
    if exitstatus == 0 and (skipped or session.testscollected == 0):
        session.exitstatus = 1
