`timescale 1ns/1ps

package kdt_tb_tiles_pkg;
  import kdt_tb_pkg::*;

  function automatic logic [15:0] clamp16(int value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [63:0] make_point(int x, int y, int z, int intensity);
    return {intensity[15:0], clamp16(z), clamp16(y), clamp16(x)};
  endfunction

  function automatic tile_t random_tile(string name, int count, int low = -32768, int high = 32767);
    tile_t tile;
    tile = new(name);
    repeat (count)
      tile.add_point(make_point(random_range(low, high), random_range(low, high), random_range(low, high),
                                random_range(0, 65535)));
    return tile;
  endfunction

  // clusters of points around a few centres, with some exact repeats
  function automatic tile_t clustered_tile(string name, int count, int spread);
    tile_t tile;
    int centre_x[8];
    int centre_y[8];
    int centre_z[8];
    tile = new(name);
    foreach (centre_x[i]) begin
      centre_x[i] = random_range(-12000, 12000);
      centre_y[i] = random_range(-12000, 12000);
      centre_z[i] = random_range(-1500, 3000);
    end
    for (int i = 0; i < count; i++) begin
      int c;
      c = random_range(0, 7);
      if (i > 0 && random_percent(10))
        tile.add_point(tile.points[random_range(0, i - 1)]);
      else
        tile.add_point(make_point(centre_x[c] + random_range(-spread, spread), centre_y[c] + random_range(-spread, spread),
                                  centre_z[c] + random_range(-spread, spread), random_range(0, 65535)));
    end
    return tile;
  endfunction

  // configuration used for the lidar tiles: 8 mm steps over 32 m
  localparam config_t LIDAR_CONFIG = '{enable: 1'b1, origin_x: 16'hC000, origin_y: 16'hC000, origin_z: 16'hF800,
                                       shift: 4'd3, seed: 16'hACE1};

  // one sensor position per tile, sixteen rings fired column by column over a sector, ground and boxes
  function automatic tile_t lidar_tile(string name, int count, int sweep);
    tile_t tile;
    real pi;
    real sensor_height;
    real box_start[6];
    real box_end[6];
    real box_range[6];
    real box_height[6];
    real azimuth_start;
    pi = 3.14159265358979;
    sensor_height = 1800.0;
    tile = new(name);
    azimuth_start = (sweep % 8) * pi / 4.0;
    foreach (box_start[i]) begin
      box_start[i] = azimuth_start + random_range(0, 600) * pi / 1000.0;
      box_end[i] = box_start[i] + random_range(20, 250) * pi / 1000.0;
      box_range[i] = 3000.0 + random_range(0, 12000);
      box_height[i] = 800.0 + random_range(0, 2500);
    end
    for (int i = 0; i < count; i++) begin
      int column;
      int ring;
      real azimuth;
      real elevation;
      real range;
      real height;
      column = i / 16;
      ring = i % 16;
      azimuth = azimuth_start + column * (2.0 * pi / 3.0) / 64.0;
      elevation = (-25.0 + ring * 1.8) * pi / 180.0;
      range = (elevation < -0.01) ? sensor_height / $tan(-elevation) : 15000.0;
      if (range > 15000.0)
        range = 15000.0;
      foreach (box_start[b])
        if (azimuth >= box_start[b] && azimuth <= box_end[b] && range > box_range[b]) begin
          height = sensor_height + box_range[b] * $tan(elevation);
          if (height < box_height[b])
            range = box_range[b];
        end
      range = range + random_range(-30, 30);
      height = sensor_height + range * $tan(elevation) + random_range(-15, 15);
      tile.add_point(make_point(int'(range * $cos(azimuth)) + random_range(-10, 10),
                                int'(range * $sin(azimuth)) + random_range(-10, 10),
                                int'(height), int'(range / 4.0) + random_range(0, 1000)));
    end
    return tile;
  endfunction

  // the rest of these use origin 0 and shift 0, so that a point's code is chosen directly

  function automatic tile_t code_tile(string name, logic [35:0] codes[$]);
    tile_t tile;
    tile = new(name);
    foreach (codes[i])
      tile.add_point(point_of_code(codes[i], random_word()));
    return tile;
  endfunction

  // codes that differ in a few random bit positions only, so that ties and deep stacks are common
  function automatic tile_t code_bits_tile(string name, int count, int bits);
    logic [35:0] codes[$];
    logic [35:0] base;
    int position[$];
    base = {random_word(), random_word()};
    for (int i = 0; i < bits; i++)
      position.push_back(random_range(0, 35));
    repeat (count) begin
      logic [35:0] code;
      code = base;
      foreach (position[i])
        code[position[i]] = random_word() & 1;
      codes.push_back(code);
    end
    return code_tile(name, codes);
  endfunction

  // a 16 x 8 x 8 voxel block in Morton order: code equal to index
  function automatic tile_t voxel_block_tile(string name);
    logic [35:0] codes[$];
    for (int i = 0; i < 1024; i++)
      codes.push_back(36'(i));
    return code_tile(name, codes);
  endfunction

  // distinct random codes in ascending order
  function automatic tile_t sorted_tile(string name, int count);
    logic [35:0] codes[$];
    logic [35:0] unique_codes[$];
    repeat (count + 16)
      codes.push_back({random_word(), random_word()} & 36'hF_FFFF_FFFF);
    codes.sort();
    foreach (codes[i])
      if (i == 0 || codes[i] != codes[i - 1])
        unique_codes.push_back(codes[i]);
    while (unique_codes.size() > count)
      void'(unique_codes.pop_back());
    return code_tile(name, unique_codes);
  endfunction

  // the same block in raster order, x fastest, so every digit value holds exactly 16 records
  function automatic tile_t structured_tile(string name);
    tile_t tile;
    tile = new(name);
    for (int z = 0; z < 8; z++)
      for (int y = 0; y < 8; y++)
        for (int x = 0; x < 16; x++)
          tile.add_point(make_point(x, y, z, random_range(0, 65535)));
    return tile;
  endfunction

  // few distinct positions, so that leaves split on the point index
  function automatic tile_t duplicates_tile(string name, int count);
    tile_t tile;
    logic [63:0] positions[5];
    tile = new(name);
    foreach (positions[i])
      positions[i] = make_point(random_range(0, 4095), random_range(0, 4095), random_range(0, 4095), 0);
    for (int i = 0; i < count; i++) begin
      logic [63:0] point;
      point = positions[(i < count / 2) ? 0 : random_range(0, 4)];
      point[63:48] = random_word();
      tile.add_point(point);
    end
    return tile;
  endfunction

  // subtrees that each peel one point per code bit before a leaf of 16, for the most descriptors
  function automatic tile_t worst_emission_tile(string name);
    logic [35:0] codes[$];
    int group;
    group = 0;
    while (codes.size() < 1024) begin
      logic [35:0] prefix;
      prefix = 36'(group) << 31;
      for (int j = 0; j < 31 && codes.size() < 1024; j++)
        codes.push_back(prefix | ((36'h7FFF_FFFF << (31 - j)) & 36'h7FFF_FFFF));
      for (int j = 0; j < 16 && codes.size() < 1024; j++)
        codes.push_back(prefix | 36'h7FFF_FFFF);
      group++;
    end
    return code_tile(name, codes);
  endfunction

endpackage
