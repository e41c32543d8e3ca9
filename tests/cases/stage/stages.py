# the stages and checks of flow.mk, given as flow/signoff/stages.py gives the project's
MAKE = ["make", "--no-print-directory", "-f", "flow.mk"]

STAGES = [
    {"name": "first", "run": ["first"], "inputs": ["source/first.txt"], "rules": ["flow.mk first"],
     "programs": ["make"], "outputs": ["build/results/1_first.txt"]},
    {"name": "second", "run": ["second"], "follows": "first", "inputs": ["source/second.txt", "source/settings.txt", "source/second.tcl"],
     "rules": ["flow.mk second"], "variables": ["THREADS", "RESULTS"],
     "outputs": ["build/results/2_1_second.txt", "build/results/2_second.txt"]},
    {"name": "third", "run": ["third"], "follows": "second", "inputs": ["source/third.txt"], "variables": ["THIRD_*"],
     "outputs": ["{RESULTS}/3_third.txt"]},
    {"name": "check-result", "run": ["check-result"], "needs": ["third"]},
    {"name": "check-marker", "run": ["check-marker"]},
]
