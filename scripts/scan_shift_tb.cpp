// Scan shift testbench

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "Vlagcorr.h"
#include "verilated.h"

static const int chain_count = 8;

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);

  // Read the expected chain lengths
  std::vector<int> expected(chain_count, 0);
  int longest = 0;
  for (int chain = 0; chain < chain_count; chain++) {
    std::string key = "length" + std::to_string(chain) + "=";
    std::string value = context->commandArgsPlusMatch(key.c_str());
    if (value.empty()) {
      std::printf("scan_shift: missing +%s\n", key.c_str());
      return 2;
    }
    expected[chain] = std::atoi(value.c_str() + key.size() + 1);
    if (expected[chain] > longest) longest = expected[chain];
  }

  // Shift past the longest chain with a window long enough to rule out a
  // chance match at any other length
  const int window = 256;
  const int cycles = longest + window;

  auto dut = std::make_unique<Vlagcorr>(context.get());

  // Enter shift mode with both resets released
  dut->scan_en = 1;
  dut->test_mode = 1;
  dut->rst_n = 1;
  dut->aresetn = 1;
  dut->clk = 0;
  dut->aclk = 0;
  dut->scan_in = 0;
  dut->eval();

  // Shift a pseudo-random pattern into every chain
  std::vector<std::vector<uint8_t>> sent(chain_count), seen(chain_count);
  uint32_t lfsr = 0xACE1u;
  std::printf("scan_shift: shifting %d cycles through %d chains\n", cycles, chain_count);
  for (int cycle = 0; cycle < cycles; cycle++) {
    uint8_t pattern = 0;
    for (int chain = 0; chain < chain_count; chain++) {
      lfsr = (lfsr >> 1) ^ (-(lfsr & 1u) & 0xB400u);
      pattern |= (lfsr & 1u) << chain;
    }
    dut->scan_in = pattern;
    dut->eval();
    for (int chain = 0; chain < chain_count; chain++) {
      sent[chain].push_back((pattern >> chain) & 1);
      seen[chain].push_back((dut->scan_out >> chain) & 1);
    }
    dut->clk = 1;
    dut->aclk = 1;
    dut->eval();
    dut->clk = 0;
    dut->aclk = 0;
    dut->eval();
    if ((cycle + 1) % 200 == 0) std::printf("scan_shift: cycle %d\n", cycle + 1);
  }

  // Find the delay at which each scan_out repeats its scan_in
  int failures = 0;
  for (int chain = 0; chain < chain_count; chain++) {
    int measured = -1;
    for (int delay = 1; delay + window <= cycles && measured < 0; delay++) {
      bool match = true;
      for (int cycle = delay; cycle < cycles && match; cycle++) {
        match = seen[chain][cycle] == sent[chain][cycle - delay];
      }
      if (match) measured = delay;
    }
    bool pass = measured == expected[chain];
    if (!pass) failures++;
    if (measured < 0) {
      std::printf("scan_shift: chain %d FAIL, scan_out never repeats scan_in (expected after %d cycles)\n",
                  chain, expected[chain]);
    } else {
      std::printf("scan_shift: chain %d %s, pattern out after %d cycles, chain length %d\n", chain,
                  pass ? "pass" : "FAIL", measured, expected[chain]);
    }
  }

  dut->final();
  if (failures) {
    std::printf("scan_shift: FAIL, %d of %d chains\n", failures, chain_count);
    return 1;
  }
  std::printf("scan_shift: PASS, all %d chains\n", chain_count);
  return 0;
}
