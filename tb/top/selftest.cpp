// Checks of the testbench models on their own, good and bad inputs
#include <cstdio>
#include <cstring>

#include "d2db/model.hpp"
#include "flash.hpp"
#include "host.hpp"
#include "link.hpp"
#include "mdio.hpp"
#include "sched.hpp"
#include "sram.hpp"
#include "stimulus.hpp"

namespace {

int checks = 0, failures = 0;

void expect(bool ok, const char* what) {
  checks++;
  if (!ok) {
    failures++;
    std::printf("FAIL %s\n", what);
  }
}

// Run a piece of a model and count the errors it reports; the count is taken
// back out of the log so the bad cases do not fail the run.
template <typename F>
int errors_of(F fn) {
  int before = Log::get().errors;
  Log::get().label = "expected error";
  fn();
  Log::get().label = "ERROR";
  int n = Log::get().errors - before;
  Log::get().errors = before;
  return n;
}

// ---------------------------------------------------------------------------

void checksums() {
  const char* text = "123456789";
  expect(Crc32::of(reinterpret_cast<const uint8_t*>(text), 9) == 0xCBF43926u, "CRC-32 check value");
  expect(d2db::crc32(0, reinterpret_cast<const uint8_t*>(text), 9) == 0xCBF43926u, "model CRC-32 check value");
  Rng r(5);
  for (int n = 0; n < 50; n++) {
    uint16_t w[40];
    uint16_t c = 0xFFFF;
    for (int i = 0; i < 40; i++) {
      w[i] = uint16_t(r.next());
      c = crc16_word(c, w[i]);
    }
    expect(c == d2db::crc16_words(w, 40), "CRC-16 agrees with the model");
  }
}

// A host transmits a board-style frame into a second host's receiver.
void host_loopback() {
  host::Host board, pc;
  board.host_mac = pc.board_mac;  // the sender poses as the board
  board.credits_enabled = false;
  std::vector<uint8_t> body(8 + 4 * host::COUNTER_COUNT, 0);
  body[0] = 0x34;
  body[1] = 0x12;
  body[2] = 5;
  for (int i = 0; i < host::COUNTER_COUNT; i++) body[size_t(8 + 4 * i)] = uint8_t(i);
  board.queue(host::STATUS, 0, 0, body, "STATUS");
  host::Fault bad;
  bad.bad_fcs = true;
  board.queue(host::STATUS, 0, 0, body, "STATUS bad", bad);
  host::Fault cut;
  cut.cut = 40;
  board.queue(host::STATUS, 0, 0, body, "STATUS cut", cut);
  board.queue(host::REFUSED, 0, 0, {0x03, 1, 0x22, 0x00}, "REFUSED");

  int errors = errors_of([&]() {
    uint8_t d = 0, c = 0;
    for (int i = 0; i < 4000; i++) {
      board.drive_fall_quarter(d, c);
      pc.sample_txc(true, d, c);
      board.drive_rise_quarter(d, c);
      pc.sample_txc(false, d, c);
    }
  });
  expect(pc.statuses.size() == 1, "one STATUS received");
  if (!pc.statuses.empty()) {
    expect(pc.newest.last_hfn == 0x1234 && pc.newest.free == 5, "STATUS fields");
    expect(pc.newest.counters[7] == 7, "STATUS counters");
  }
  expect(errors == 2, "bad FCS and a cut frame are both reported");
  expect(pc.refusals.size() == 1 && pc.refusals[0].type == 3 && pc.refusals[0].hfn == 0x22, "REFUSED parsed");
}

// Credits: nothing before a status, then exactly the frames it allows.
void host_credits() {
  host::Host h;
  for (int i = 0; i < 10; i++) h.band_begin(uint16_t(i));
  uint8_t d = 0, c = 0;
  auto run = [&](int bytes) {
    for (int i = 0; i < bytes; i++) {
      h.drive_fall_quarter(d, c);
      h.drive_rise_quarter(d, c);
    }
  };
  run(500);
  expect(h.frames_sent == 0, "no frame before the first STATUS");
  h.have_status = true;
  h.newest.last_hfn = 0;  // first hfn is 1
  h.newest.free = 3;
  h.newest.time = Log::get().now;
  run(2000);
  expect(h.frames_sent == 3, "three credits, three frames");
  h.newest.last_hfn = 3;
  h.newest.free = 2;
  run(2000);
  expect(h.frames_sent == 5, "two more credits");
}

// Drive one link frame bit by bit into the comparator.
void feed_words(Comparator& cmp, const std::vector<uint16_t>& words, Time& t) {
  for (uint16_t w : words)
    for (int k = 0; k < 4; k++) {
      int bits[2][2];
      d2db::link_word_bits(w, k, bits);
      t += 4 * NS;
      cmp.link_data_changed(t);
      t += 4 * NS;
      cmp.link_edge(true, uint8_t(bits[0][0] | bits[1][0] << 1), t);
      t += 4 * NS;
      cmp.link_data_changed(t);
      t += 4 * NS;
      cmp.link_edge(false, uint8_t(bits[0][1] | bits[1][1] << 1), t);
    }
}

void comparator_frames() {
  Scheduler sched;
  Comparator cmp(sched);
  std::vector<uint16_t> image(64 * 1024);
  Rng r(9);
  for (auto& p : image) p = uint16_t(r.next());
  BandPlan p;
  p.band = 7;
  p.pixels = image.data();
  cmp.plan.push_back(p);
  for (int line = 0; line < 6; line++) cmp.requests.push_back(Request{0, line, false, false, 0, 0});

  Time t = 0;
  auto frame = [&](int line, bool fault, const uint16_t* px) {
    d2db::LinkFrame f = d2db::link_frame(7, unsigned(line), fault, px);
    return std::vector<uint16_t>(f.begin(), f.end());
  };
  std::vector<uint16_t> idle(3, 0xFFFF);

  int e = errors_of([&]() {
    feed_words(cmp, idle, t);
    feed_words(cmp, frame(0, false, image.data()), t);
    feed_words(cmp, idle, t);
  });
  expect(e == 0 && cmp.plan[0].good == 1, "exact line accepted");

  e = errors_of([&]() {
    std::vector<uint16_t> f = frame(1, false, image.data() + 1024);
    f[500] ^= 0x10;
    f[1027] = 0;  // keep the CRC wrong as well
    feed_words(cmp, f, t);
    feed_words(cmp, idle, t);
  });
  expect(e >= 2, "wrong pixel and wrong CRC reported");

  e = errors_of([&]() {
    std::vector<uint16_t> f = frame(2, false, image.data() + 2048);
    f[700] ^= 1;
    uint16_t c = 0xFFFF;
    for (int i = 1; i <= 1026; i++) c = crc16_word(c, f[size_t(i)]);
    f[1027] = c;
    feed_words(cmp, f, t);
    feed_words(cmp, idle, t);
  });
  expect(e == 2, "wrong pixel with a good CRC reported");

  e = errors_of([&]() { feed_words(cmp, frame(60, false, image.data() + 3 * 1024), t); });
  expect(e >= 1, "wrong line number reported");

  e = errors_of([&]() { feed_words(cmp, frame(4, false, image.data() + 4 * 1024), t); });
  expect(e >= 1, "frames without an idle word between them reported");

  e = errors_of([&]() {
    feed_words(cmp, idle, t);
    std::vector<uint16_t> f = frame(5, true, nullptr);
    f[9] = 3;
    uint16_t c = 0xFFFF;
    for (int i = 1; i <= 1026; i++) c = crc16_word(c, f[size_t(i)]);
    f[1027] = c;
    feed_words(cmp, f, t);
  });
  expect(e >= 2, "faulted line with pixels reported, and not expected");

  // a frame that names a later request: the ones before it got no frame
  cmp.requests.push_back(Request{0, 6, false, false, 0, 0});
  cmp.requests.push_back(Request{0, 7, false, false, 0, 0});
  e = errors_of([&]() {
    feed_words(cmp, idle, t);
    feed_words(cmp, frame(7, false, image.data() + 7 * 1024), t);
    feed_words(cmp, idle, t);
  });
  expect(e == 1 && cmp.outstanding() == 0, "a skipped request reported as missing");

  // an optional request the board skipped
  cmp.requests.push_back(Request{0, 6, false, true, 0, 0});
  cmp.requests.push_back(Request{0, 7, false, false, 0, 0});
  e = errors_of([&]() {
    feed_words(cmp, idle, t);
    feed_words(cmp, frame(7, false, image.data() + 7 * 1024), t);
    feed_words(cmp, idle, t);
  });
  expect(e == 0 && cmp.outstanding() == 0, "optional request skipped by a frame naming the next one");

  // a frame that no request asked for
  e = errors_of([&]() {
    feed_words(cmp, frame(3, false, image.data() + 3 * 1024), t);
    feed_words(cmp, idle, t);
  });
  expect(e == 1, "unrequested frame reported");

  // hold violation: data changing right at the edge
  e = errors_of([&]() {
    t += 10 * NS;
    cmp.link_edge(true, 3, t);
    cmp.link_data_changed(t + 200 * PS);
  });
  expect(e == 1, "link hold violation reported");
}

// NoBL master driving the SRAM model directly
void sram_protocol(int read_edge) {
  Scheduler sched;
  uint64_t dq = 0;
  Sram sram(sched, &dq, 3);
  sram.timing.read_edge = read_edge;
  sram.timing.fpga_out = sram.timing.fpga_in = sram.timing.flight = 0;
  const Time period = 6667 * PS;
  Time t = 0;
  struct Cycle {
    bool active, write;
    uint32_t a;
  };
  std::vector<Cycle> cycles;
  for (uint32_t i = 0; i < 8; i++) cycles.push_back({true, true, 100 + i});
  cycles.push_back({false, false, 0});
  for (uint32_t i = 0; i < 8; i++) cycles.push_back({true, false, 100 + i});
  for (int i = 0; i < 6; i++) cycles.push_back({false, false, 0});
  std::vector<uint64_t> got;
  auto data_of = [](uint32_t a) { return (uint64_t(a) * 0x9E3779B97ull) & Sram::MASK; };

  auto run = [&](bool oe_low, bool drive_during_reads) {
    got.clear();
    for (size_t k = 0; k < cycles.size(); k++) {
      t += period;
      sched.run_until(t - 1);
      // write data belong to the write two edges back
      SramPins p{};
      const Cycle& c = cycles[k];
      p.a = c.a;
      p.ce_n = !c.active;
      p.we_n = !(c.active && c.write);
      p.adv = false;
      p.oe_n = !oe_low;
      bool drive = k >= 2 && cycles[k - 2].active && cycles[k - 2].write;
      p.dq_oe = (drive || (drive_during_reads && k == 14)) ? Sram::MASK : 0;
      p.dq_o = drive ? data_of(cycles[k - 2].a) : 0;
      sram.pins_changed(p);
      sched.run_until(t);
      sram.clock(p);
      // sample where the data of the read read_edge + 1 edges back is valid
      sched.run_until(t + period - 500 * PS);
      if (k >= size_t(read_edge)) {
        const Cycle& r = cycles[k - size_t(read_edge)];
        if (r.active && !r.write) got.push_back(dq);
      }
    }
  };
  int e = errors_of([&]() { run(true, false); });
  bool same = got.size() == 8;
  for (size_t i = 0; i < got.size(); i++) same = same && got[i] == data_of(uint32_t(100 + i));
  expect(e == 0, "clean NoBL sequence");
  expect(same, "read data match the writes");

  e = errors_of([&]() { run(true, true); });
  expect(e >= 1, "bus contention reported");

  // a write whose data are not driven
  e = errors_of([&]() {
    for (int k = 0; k < 4; k++) {
      t += period;
      sched.run_until(t);
      SramPins p{};
      p.a = 5;
      p.ce_n = k != 0;
      p.we_n = k != 0;
      p.oe_n = true;
      sram.clock(p);
    }
  });
  expect(e == 1, "undriven write data reported");

  // a command while the reset is asserted, a period after it
  sram.in_reset = true;
  sram.reset_since = t;
  e = errors_of([&]() {
    t += 2 * period;
    sched.run_until(t);
    SramPins p{};
    p.ce_n = false;
    p.we_n = true;
    p.oe_n = true;
    sram.clock(p);
    sched.run_until(t + 1);
  });
  sram.in_reset = false;
  expect(e == 1, "command during reset reported");
}

// SPI master for the flash model
struct Spi {
  Flash& f;
  Time t = 0;
  std::vector<uint8_t> xfer(const std::vector<uint8_t>& out, int in_bytes) {
    std::vector<uint8_t> in;
    f.cs(false);
    for (size_t i = 0; i < out.size() + size_t(in_bytes); i++) {
      uint8_t o = i < out.size() ? out[i] : 0;
      uint8_t v = 0;
      for (int b = 7; b >= 0; b--) {
        t += 50 * NS;
        Log::get().now = t;
        f.sck_rise((o >> b) & 1);
        v = uint8_t(v << 1 | (f.miso() ? 1 : 0));
        t += 50 * NS;
        Log::get().now = t;
        f.sck_fall();
      }
      if (i >= out.size()) in.push_back(v);
    }
    f.cs(true);
    return in;
  }
};

void flash_model() {
  Flash f(4, 16u << 20, 4);
  Spi spi{f};

  // the first response bit is shifted out on the falling edge after the
  // command, so a read samples it on the next rising edge
  auto read_id = [&]() {
    f.cs(false);
    uint8_t cmd = 0x9F;
    for (int b = 7; b >= 0; b--) {
      f.sck_rise((cmd >> b) & 1);
      f.sck_fall();
    }
    uint8_t id[3] = {0, 0, 0};
    for (int n = 0; n < 3; n++)
      for (int b = 7; b >= 0; b--) {
        id[n] = uint8_t(id[n] << 1 | (f.miso() ? 1 : 0));
        f.sck_rise(false);
        f.sck_fall();
      }
    f.cs(true);
    return id[0] == 0xEF && id[1] == 0x40 && id[2] == 0x18;
  };
  expect(read_id(), "flash ID");

  auto wait_idle = [&]() {
    for (int i = 0; i < 10000; i++) {
      spi.t += 1 * US;
      Log::get().now = spi.t;
      f.tick(spi.t);
      if (!f.busy()) return;
    }
  };
  spi.xfer({0x06}, 0);
  spi.xfer({0x20, 0x01, 0x00, 0x00}, 0);
  expect(f.busy(), "erase sets WIP");
  wait_idle();
  spi.xfer({0x06}, 0);
  std::vector<uint8_t> page = {0x02, 0x01, 0x00, 0x10};
  for (int i = 0; i < 16; i++) page.push_back(uint8_t(i * 3));
  spi.xfer(page, 0);
  wait_idle();
  std::vector<uint8_t> back = spi.xfer({0x03, 0x01, 0x00, 0x10}, 16);
  bool same = back.size() == 16;
  for (int i = 0; i < 16 && same; i++) same = back[size_t(i)] == uint8_t(i * 3);
  expect(same, "program and read back");

  // no write enable, and the protected region
  int e = errors_of([&]() {
    spi.xfer({0x20, 0x02, 0x00, 0x00}, 0);
    spi.xfer({0x06}, 0);
    spi.xfer({0x20, 0xFF, 0x00, 0x00}, 0);
  });
  expect(e == 0 && !f.busy() && f.refused_writes == 2, "erase refused without WEL and in the protected region");

  // power cut during the second step
  Flash g(8, 16u << 20, 1);
  g.cut_at_step = 2;
  Spi spi2{g};
  spi2.xfer({0x06}, 0);
  spi2.xfer({0x20, 0x00, 0x00, 0x00}, 0);
  for (int i = 0; i < 200; i++) {
    spi2.t += 1 * US;
    g.tick(spi2.t);
  }
  spi2.xfer({0x06}, 0);
  std::vector<uint8_t> prog = {0x02, 0x00, 0x00, 0x00};
  for (int i = 0; i < 256; i++) prog.push_back(0x00);
  spi2.xfer(prog, 0);
  for (int i = 0; i < 200; i++) {
    spi2.t += 1 * US;
    g.tick(spi2.t);
  }
  expect(!g.powered, "power cut during the program step");
  int programmed = 0;
  for (int i = 0; i < 256; i++) programmed += g.mem[size_t(i)] == 0x00;
  expect(programmed < 256, "a cut program leaves the page partly programmed");
  g.power_on();
  expect(spi2.xfer({0x05}, 1)[0] == 0x80 + (1 << 2), "status after power-up");

  // a command cut off mid-byte
  e = errors_of([&]() {
    f.cs(false);
    f.sck_rise(true);
    f.sck_fall();
    f.cs(true);
  });
  expect(e == 1, "chip select raised mid-byte reported");
}

// The testbench's decoder classes agree with the model's.
void record_classes() {
  Rng r(21);
  int disagree = 0;
  for (int n = 0; n < 20000; n++) {
    stim::Record rec;
    for (auto& b : rec) b = uint8_t(r.next());
    // keep most records near legal so every rule is reached
    if (n % 4) {
      for (int b = 85; b < 128; b++) rec = stim::with_bit(rec, b, false);
      if (n % 3) rec = stim::with_bit(rec, 84, false);
    }
    if (n % 5 == 0) {
      std::vector<stim::Record> v;
      stim::add_random(v, r, 1);
      rec = v[0];
      if (n % 10 == 0) rec = stim::with_bit(rec, 61 + int(r.range(0, 10)), r.chance(0.5));
    }
    for (bool tri : {false, true}) {
      d2db::Record m;
      std::memcpy(m.bytes, rec.data(), 16);
      d2db::RecordCheck c = d2db::check_record(m, tri);
      int model = c == d2db::RecordCheck::ok ? 0 : (c == d2db::RecordCheck::malformed ? 1 : 2);
      if (model != stim::classify(rec, tri)) disagree++;
    }
  }
  std::vector<stim::Record> bad;
  int m = 0, d = 0;
  stim::add_bad(bad, r, m, d);
  int m2 = 0, d2 = 0;
  for (auto& rec : bad) {
    int c = stim::classify(rec, false);
    m2 += c == 1;
    d2 += c == 2;
  }
  expect(disagree == 0, "record classes agree with the model");

  // the figure sets of the tests hold no malformed record
  int bad_sets = 0;
  for (uint64_t seed = 1; seed < 300; seed++) {
    Rng g(seed);
    std::vector<stim::Record> set;
    stim::add_kinds(set, g, 2);
    stim::add_random(set, g, 40);
    for (auto& rec : set) bad_sets += stim::classify(rec, false) == 1;
  }
  expect(bad_sets == 0, "generated figure sets are legal");
  expect(m == m2 && d == d2, "bad-record counts");
}

// Every clock stays within its ppm limit and its offset moves.
void clock_drift() {
  Scheduler sched;
  Rng rng(3);
  uint8_t pin = 0;
  int g = sched.add_group("test", 125.0, rng, 300);
  sched.add_pin(g, &pin, 0.0);
  sched.start(g, 0);
  double low = 1e9, high = -1e9;
  for (int i = 0; i < 400; i++) {
    sched.run_until(sched.now() + 2 * US);
    low = std::min(low, sched.ppm(g));
    high = std::max(high, sched.ppm(g));
  }
  double mhz = double(sched.group(g).cycles) / (double(sched.now()) / US);
  expect(std::abs(mhz - 125.0) < 125.0 * 300e-6 + 0.01, "clock within its ppm limit");
  expect(high - low > 1.0 && std::abs(low) <= 300 && std::abs(high) <= 300, "clock offset moves within limits");
}

// Clause 22 frames bit by bit
void mdio_model() {
  MdioPhy phy;
  Time t = 0;
  auto frame = [&](int op, int phy_address, int reg, uint16_t data, int preamble) {
    std::vector<int> bits(size_t(preamble), 1);
    for (int b : {0, 1, (op >> 1) & 1, op & 1}) bits.push_back(b);
    for (int i = 4; i >= 0; i--) bits.push_back((phy_address >> i) & 1);
    for (int i = 4; i >= 0; i--) bits.push_back((reg >> i) & 1);
    bits.push_back(1);
    bits.push_back(0);
    for (int i = 15; i >= 0; i--) bits.push_back((data >> i) & 1);
    uint16_t read = 0;
    int drive = -1;
    for (size_t i = 0; i < bits.size(); i++) {
      t += 500 * NS;
      bool ours = !(op == 2 && i >= bits.size() - 18);
      bool line = ours ? bits[i] : (drive >= 0 ? drive == 1 : true);
      if (!ours && i >= bits.size() - 16) read = uint16_t(read << 1 | (line ? 1 : 0));
      drive = phy.rise(line, t);
    }
    return read;
  };
  int e = errors_of([&]() { frame(1, 1, 4, 0xBEEF, 32); });
  expect(e == 0 && phy.regs[4] == 0xBEEF, "MDIO write");
  uint16_t id = 0;
  e = errors_of([&]() { id = frame(2, 1, 2, 0, 32); });
  expect(e == 0 && id == phy.regs[2], "MDIO read");
  e = errors_of([&]() { frame(1, 1, 5, 0x1111, 12); });
  expect(e == 1 && phy.regs[5] == 0, "short preamble reported");
}

}  // namespace

int main() {
  checksums();
  host_loopback();
  host_credits();
  comparator_frames();
  sram_protocol(1);
  sram_protocol(2);
  flash_model();
  mdio_model();
  record_classes();
  clock_drift();
  std::printf("selftest: %d checks, %d failed\n", checks, failures);
  std::printf("%s selftest\n", failures || Log::get().errors ? "FAIL" : "PASS");
  return failures || Log::get().errors ? 1 : 0;
}
