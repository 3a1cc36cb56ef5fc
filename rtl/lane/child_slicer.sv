// First child of a path at the next layer
module child_slicer (
  input  logic [19:0]  magnitude,
  input  logic         negative,
  input  logic [17:0]  metric,
  input  logic [14:0]  diagonal,
  input  logic [132:0] odds,
  input  logic [2:0]   kmax,
  input  logic         absent,
  output logic [37:0]  look
);

  logic [2:0]  level;
  logic [19:0] odd;

  child_level u_level (
    .magnitude(magnitude),
    .diagonal(diagonal),
    .odds(odds),
    .kmax(kmax),
    .level(level),
    .odd(odd)
  );

  child_metric u_metric (
    .magnitude(magnitude),
    .negative(negative),
    .metric(metric),
    .level(level),
    .odd(odd),
    .absent(absent),
    .look(look)
  );

endmodule
