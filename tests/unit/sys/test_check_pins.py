#!/usr/bin/env python3
# Pin check test
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "check_pins.py")
LPF = os.path.join(ROOT, "constraints", "ouachita.lpf")

# Each planted error: what to replace in the LPF, and whether the check must fail
CASES = [
    ("unchanged plan", None, None, True),
    ("ball not in the package", 'SITE "K2"', 'SITE "Z99"', False),
    ("ball used twice", '"sram_a[18]" SITE "C21"', '"sram_a[18]" SITE "C19"', False),
    ("LVDS complement ball reused", '"rgmii_rxd[4]" SITE "K3"', '"rgmii_rxd[4]" SITE "J1"', False),
    ("LVDS on a B ball", '"link_tx_data[3]" SITE "P23"', '"link_tx_data[3]" SITE "P22"', False),
    ("LVDS on a C ball", '"link_rx_data[9]" SITE "V1"', '"link_rx_data[9]" SITE "W2"', False),
    ("3.3 V signal in a 2.5 V bank", 'IOBUF PORT "mdc" IO_TYPE=LVCMOS25', 'IOBUF PORT "mdc" IO_TYPE=LVCMOS33', False),
    ("RXC off its PCLK ball", '"rgmii_rxc[2]" SITE "K23"', '"rgmii_rxc[2]" SITE "C24"', False),
    ("reference off its PLL input", '"ref_clk_25" SITE "C2"', '"ref_clk_25" SITE "C4"', False),
    ("flash MOSI off its configuration ball", '"flash_mosi" SITE "AE2"', '"flash_mosi" SITE "AF2"', False),
    ("clock without FREQUENCY", 'FREQUENCY PORT "rgmii_rxc[3]" 125 MHZ;', '', False),
]


def run_case(name, old, new, should_pass, fault):
    with open(LPF) as handle:
        text = handle.read()
    if old is not None:
        if old not in text:
            print(f"FAIL {name}: planted text not found in the LPF")
            return False
        text = text.replace(old, new, 1)
    if fault and old is not None:
        text = open(LPF).read()
    with tempfile.NamedTemporaryFile("w", suffix=".lpf", delete=False) as handle:
        handle.write(text)
        path = handle.name
    try:
        result = subprocess.run([sys.executable, SCRIPT, path], capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        print(f"FAIL {name}: check timed out")
        return False
    finally:
        os.unlink(path)
    passed = result.returncode == 0
    if passed != should_pass:
        print(f"FAIL {name}: check {'passed' if passed else 'failed'}")
        print(result.stdout[-600:])
        return False
    reason = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    print(f"ok   {name}{': ' + reason[0][5:] if reason else ''}")
    return True


def main():
    fault = "+fault" in sys.argv[1:]
    results = [run_case(*case, fault) for case in CASES]
    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
