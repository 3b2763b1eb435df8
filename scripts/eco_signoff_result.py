"""Result of a sign-off run with --only

python3 scripts/eco_signoff_result.py REPORT.json CHECK,CHECK,..
"""
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, wanted = sys.argv[1], sys.argv[2].split(",")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        print(f"eco signoff: FAIL, no report: {error}")
        sys.exit(1)

    name = report.get("name", "?")
    verdict = report.get("verdict", "?")
    checks = report.get("checks", {})
    results = []
    failed = []
    for check in wanted:
        status = checks.get(check, {}).get("status", "not run")
        results.append(f"{check} {status}")
        if status != "pass":
            failed.append(check)
    label = f"{name} {','.join(wanted)}"
    if verdict != "PARTIAL" or failed:
        print(f"eco signoff: FAIL, {label}: SIGNOFF {verdict}; {', '.join(results)}")
        sys.exit(1)
    print(f"eco signoff: PASS, {label}: SIGNOFF {verdict}; {', '.join(results)}")


if __name__ == "__main__":
    main()
