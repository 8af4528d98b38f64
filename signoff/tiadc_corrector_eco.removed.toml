# 1.0 cells that the bus-reset ECO removes, written by flow/eco.tcl
[frozen]
except = [
  # logic and hold buffers of the old fan-in cones, left without loads
  "_052896_",
  "_053154_",
  "_055434_",
  "_055438_",
  "_056075_",
  "_056154_",
  "_056215_",
  "_056217_",
  "_061511_",
  "_061512_",
  "_061513_",
  "_061885_",
  "_061886_",
  "_061887_",
  "_061888_",
  "_061889_",
  "_062614_",
  "_062619_",
  "_062620_",
  "_062864_",
  "_063833_",
  "_069815_",
  "_069817_",
  "_069823_",
  "_069824_",
  "_069825_",
  "_069826_",
  "_069827_",
  "_069828_",
  "_069829_",
  "_069830_",
  "_069831_",
  "_069832_",
  "_069833_",
  "_069834_",
  "_069835_",
  "_069836_",
  "_069837_",
  "_069838_",
  "_069839_",
  "_069840_",
  "_069896_",
  "_069897_",
  "_069898_",
  "_069901_",
  "_069902_",
  "_069926_",
  "_069927_",
  "_069929_",
  "_070385_",
  "_073146_",
  "_075405_",
  "_075406_",
  "_075407_",
  "_075408_",
  "_075409_",
  "_075410_",
  "_075411_",
  "_075412_",
  "_075413_",
  "_075414_",
  "_075458_",
  "_075459_",
  "_075487_",
  "_075488_",
  "_075489_",
  "_075490_",
  "_075491_",
  "_075492_",
  "_075493_",
  "_075494_",
  "_075495_",
  "_075496_",
  "_075497_",
  "_075498_",
  "_075499_",
  "_075500_",
  "_075501_",
  "_075502_",
  "_075503_",
  "_075504_",
  "_075505_",
  "_075506_",
  "_075507_",
  "_075508_",
  "_075509_",
  "_075510_",
  "_075511_",
  "_075512_",
  "_075513_",
  "_075514_",
  "_075515_",
  "_075516_",
  "_075517_",
  "_075518_",
  "_075519_",
  "_075520_",
  "_075521_",
  "_075522_",
  "_075523_",
  "_075524_",
  "_075525_",
  "_075526_",
  "_075527_",
  "_075528_",
  "_075593_",
  "_078348_",
  "_078349_",
  "_078350_",
  "_078461_",
  "_078462_",
  "_078471_",
  "_078483_",
  "_078484_",
  "_078635_",
  "_078648_",
  "_078649_",
  "_078650_",
  "_078652_",
  "_078661_",
  "_078662_",
  "_078680_",
  "_078719_",
  "_078720_",
  "_079216_",
  "_079778_",
  "_081180_",
  "_081206_",
  "_081207_",
  "_082841_",
  "_082853_",
  "_082854_",
  "_082855_",
  "_082856_",
  "_082857_",
  "_082858_",
  "_082859_",
  "_082860_",
  "_082998_",
  "_083012_",
  "_083015_",
  "_083016_",
  "_083477_",
  "_083478_",
  "_083479_",
  "_083480_",
  "_083481_",
  "hold4761",
  "hold4762",
  "hold4763",
  "hold4764",
  "hold4765",
  "hold4766",
  "hold4767",
  "hold4768",
  "hold4769",
  "hold4770",
  "hold4771",
  "hold4772",
  "hold4773",
  "hold4774",
  "hold4775",
  "hold4776",
  "hold4777",
  "hold4778",
  "hold4779",
  "hold4780",
  "hold4781",
  "hold4813",
  "hold4814",
  "hold4815",
  "hold4816",
  "hold4817",
  "hold4818",
  "hold4819",
  "hold4820",
  "hold4837",
  "hold4838",
  "hold4839",
  "hold4840",
  "hold4841",
  "hold4842",
  "hold4851",
  "hold4852",
  "hold4853",
  "hold4854",
  "hold4855",
  "hold4856",
  "hold4857",
  "hold4858",
  "hold5081",
  "hold5082",
  "hold5083",
  "hold5084",
  "hold5085",
  "hold5086",
  "hold5087",
  "hold5088",
  "hold5318",
  "hold5319",
  "hold5320",
  "hold5321",
  "hold5322",
  "hold5334",
  "hold5335",
  "hold5336",
  "hold5337",
  "hold5500",
  "hold5501",
  "hold5502",
  "hold5503",
  "hold5504",
  "hold6703",
  "hold6704",
  "hold6705",
  "hold6706",
  "hold6707",
  "hold6708",
  "hold6709",
  "hold6710",
  "hold6711",
  "hold6712",
  "hold6713",
  "hold6714",
  "hold6715",
  "hold6716",
  "hold6717",
  "hold6718",
  "hold6719",
  "hold6720",
  "hold6721",
  "hold6722",
  "hold6723",
  "hold6752",
  "hold6753",
  "hold6754",
  "hold6755",
  "hold6756",
  "hold6757",
  "hold6758",
  "hold6810",
  "hold6811",
  "hold6812",
  "hold6813",
  "hold6814",
  "hold6815",
  "hold6816",
  "hold6831",
  "hold6832",
  "hold6833",
  "hold6834",
  "hold6835",
  "hold6836",
  "hold6837",
  "hold6845",
  "hold6846",
  "hold6847",
  "hold6848",
  "hold6849",
  "hold6850",
  "hold6851",
  "hold6859",
  "hold6860",
  "hold6861",
  "hold6862",
  "hold6863",
  "hold6864",
  "hold6865",
  "hold6866",
  "hold6867",
  "hold6868",
  "hold6869",
  "hold6870",
  "hold6871",
  "hold6872",
  "hold6873",
  "hold6874",
  "hold6875",
  "hold6876",
  "hold6877",
  "hold6878",
  "hold6879",
  "hold6880",
  "hold6881",
  "hold6882",
  "hold6883",
  "hold6884",
  "hold6885",
  "hold6886",
  "hold6887",
  "hold6888",
  "hold6889",
  "hold6890",
  "hold6891",
  "hold6897",
  "hold6898",
  "hold6899",
  "hold6900",
  "hold6901",
  "hold6922",
  "hold6923",
  "hold6924",
  "hold6925",
  "hold6926",
  "hold6927",
  "hold6928",
  "hold6936",
  "hold6937",
  "hold6938",
  "hold6939",
  "hold6940",
  "hold6941",
  "hold6942",
  "hold6950",
  "hold6951",
  "hold6952",
  "hold6953",
  "hold6954",
  "hold6955",
  "hold6956",
  "hold6971",
  "hold6972",
  "hold6973",
  "hold6974",
  "hold6975",
  "hold6976",
  "hold6977",
  "hold6978",
  "hold6979",
  "hold6980",
  "hold6981",
  "hold6982",
  "hold6983",
  "hold6984",
  "hold6985",
  "hold6986",
  "hold6987",
  "hold6988",
  "hold6989",
  "hold6990",
  "hold6991",
  "hold6992",
  "hold6993",
  "hold6994",
  "hold6995",
  "hold6996",
  "hold6997",
  "hold6998",
  "hold7006",
  "hold7007",
  "hold7008",
  "hold7009",
  "hold7010",
  "hold7011",
  "hold7012",
  "hold7013",
  "hold7014",
  "hold7015",
  "hold7016",
  "hold7017",
  "hold7018",
  "hold7019",
  "hold7020",
  "hold7021",
  "hold7022",
  "hold7023",
  "hold7024",
  "hold7025",
  "hold7026",
  "hold7027",
  "hold7028",
  "hold7029",
  "hold7030",
  "hold7031",
  "hold7032",
  "hold7033",
  "hold7034",
  "hold7035",
  "hold7036",
  "hold7037",
  "hold7038",
  "hold7039",
  "hold7040",
  "hold7041",
  "hold7042",
  "hold7043",
  "hold7044",
  "hold7045",
  "hold7046",
  "hold7047",
  "hold7048",
  "hold7049",
  "hold7050",
  "hold7051",
  "hold7052",
  "hold7053",
  "hold7054",
  "hold7055",
  "hold7056",
  "hold7057",
  "hold7058",
  "hold7059",
  "hold7060",
  "hold7061",
  "hold7062",
  "hold7063",
  "hold7064",
  "hold7065",
  "hold7066",
  "hold7067",
  "hold7068",
  "hold7069",
  "hold7070",
  "hold7071",
  "hold7072",
  "hold7073",
  "hold7074",
  "hold7075",
  "hold7076",
  "hold7077",
  "hold7078",
  "hold7079",
  "hold7080",
  "hold7081",
  "hold7082",
  "hold7097",
  "hold7098",
  "hold7099",
  "hold7100",
  "hold7101",
  "hold7102",
  "hold7103",
  "hold7104",
  "hold7105",
  "hold7106",
  "hold7107",
  "hold7108",
  "hold7109",
  "hold7110",
  "hold7111",
  "hold7117",
  "hold7118",
  "hold7119",
  "hold7120",
  "hold7121",
  "hold7127",
  "hold7128",
  "hold7129",
  "hold7130",
  "hold7131",
  "hold7132",
  "hold7133",
  "hold7134",
  "hold7135",
  "hold7136",
  "hold7137",
  "hold7138",
  "hold7139",
  "hold7140",
  "hold7141",
  "hold7142",
  "hold7143",
  "hold7144",
  "hold7145",
  "hold7146",
  "hold7147",
  "hold7148",
  "hold7149",
  "hold7150",
  "hold7151",
  "hold7152",
  "hold7153",
  "hold7154",
  "hold7155",
  "hold7156",
  "hold7157",
  "hold7158",
  "hold7159",
  "hold7160",
  "hold7161",
  "hold7162",
  "hold7163",
  "hold7164",
  "hold7165",
  "hold7166",
  "hold7167",
  "hold7168",
  "hold7169",
  "hold7170",
  "hold7171",
  "hold7172",
  "hold7173",
  "hold7174",
  "hold7175",
  "hold7176",
  "hold7177",
  "hold7178",
  "hold7179",
  "hold7180",
  "hold7181",
  "hold7182",
  "hold7183",
  "hold7184",
  "hold7185",
  "hold7186",
  "hold7187",
  "hold7188",
  "hold7189",
  "hold7190",
  "hold7191",
  "hold7192",
  "hold7193",
  "hold7194",
  "hold7195",
  "hold7196",
  "hold7197",
  "hold7198",
  "hold7199",
  "hold7200",
  "hold7201",
  "hold7202",
  "hold7203",
  "hold7204",
  "hold7205",
  "hold7206",
  "hold7207",
  "hold7208",
  "hold7209",
  "hold7210",
  "hold7211",
  "hold7212",
  "hold7213",
  "hold7214",
  "hold7215",
  "hold7216",
  "hold7217",
  "hold7218",
  "hold7219",
  "hold7220",
  "hold7221",
  "hold7222",
  "hold7223",
  "hold7224",
  "hold7225",
  "hold7226",
  "hold7227",
  "hold7228",
  "hold7229",
  "hold7230",
  "hold7231",
  "hold7232",
  "hold7233",
  "hold7234",
  "hold7235",
  "hold7236",
  "hold7237",
  "hold7238",
  "hold7239",
  "hold7240",
  "hold7241",
  "hold7242",
  "hold7243",
  "hold7244",
  "hold7245",
  "hold7246",
  "hold7247",
  "hold7248",
  "hold7249",
  "hold7250",
  "hold7251",
  "hold7252",
  "hold7253",
  "hold7254",
  "hold7255",
  "hold7256",
  "hold7257",
  "hold7258",
  "hold7259",
  "hold7260",
  "hold7261",
  "hold7262",
  "hold7263",
  "hold7264",
  "hold7265",
  "hold7266",
  "hold7267",
  "hold7268",
  "hold7269",
  "hold7270",
  "hold7271",
  "hold7272",
  "hold7273",
  "hold7274",
  "hold7275",
  "hold7276",
  "hold7277",
  "hold7278",
  "hold7279",
  "hold7280",
  "hold7281",
  "hold7282",
  "hold7283",
  "hold7284",
  "hold7291",
  "hold7292",
  "hold7293",
  "hold7294",
  "hold7295",
  "hold7296",
  "hold7297",
  "hold7298",
  "hold7299",
  "hold7300",
  "hold7301",
  "hold7302",
  "hold7303",
  "hold7304",
  "hold7305",
  "hold7306",
  "hold7307",
  "hold7308",
  "hold7309",
  "hold7310",
  "hold7311",
  "hold7312",
  "hold7313",
  "hold7314",
  "hold7315",
  "hold7316",
  "hold7317",
  "hold7318",
  "hold7319",
  "hold7320",
  "hold7321",
  "hold7322",
  "hold7323",
  "hold7324",
  "hold7325",
  "hold7326",
  "hold7327",
  "hold7328",
  "hold7329",
  "hold7330",
  "hold7331",
  "hold7332",
  "hold7333",
  "hold7334",
  "hold7335",
  "hold7614",
  "hold7615",
  "hold7616",
  "hold7617",
  "hold7618",
  "hold7619",
  "hold7620",
  "hold7621",
  "hold7622",
  "hold7623",
  "hold7624",
  "hold7625",
  "hold7626",
  "hold7627",
  "hold7628",
  "hold7629",
  "hold7630",
  "hold7631",
  "hold7632",
  "hold7633",
  "hold7634",
  "hold7635",
  "hold7636",
  "hold7637",
  "hold7638",
  "hold7639",
  "hold7640",
  "hold7646",
  "hold7647",
  "hold7648",
  "hold7649",
  "hold7650",
  "hold7651",
  "hold7652",
  "hold7653",
  "hold7654",
  "hold7655",
  "hold7656",
  "hold7657",
  "hold7658",
  "hold7659",
  "hold7660",
  "hold7661",
  "hold7662",
  "hold7663",
  "rebuffer1905",
  "rebuffer1952",
  "rebuffer1953",
  "rebuffer2028",
  "rebuffer2029",
  "rebuffer8007",
  "rebuffer8215",
]
